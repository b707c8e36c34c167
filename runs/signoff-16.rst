signoff-16: releases 1.0, 1.1, 2.0 and 2.1 from a clean clone
==============================================================

Commit 3816d25 was cloned into a new folder beside the project's working
tree, with ``build/`` a link to an empty folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 17:54 and ended at 20:37 (164 minutes). At 19:20, while
the run was in the 2.0 stage (its GDS), the clone was brought forward by
``git pull`` to commit 6c804cf. Between the two commits only files of
release 2.1 changed: its test patch (the checks that catch mutants 7 and
29 of its draw), its sign-off configuration (no kept module that lies only
inside kept modules), the rows of ``dsync_fifo_clear`` in
``runs/signoff.csv``, and the README. No step of 1.0, 1.1 or 2.0 reads the
first two, and their record checks read only their own rows, so every step
ran on the inputs of commit 6c804cf.

.. code-block:: text

   SIGNOFF PASS dsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.0: signoff-run passed
   SIGNOFF PASS dsync_clear_alarms: 31 passed; not applicable: rebuilt, levels, faults
   signoff 1.1: signoff-run passed
   SIGNOFF PASS dsync_power: 31 passed; not applicable: rebuilt, levels, faults
   signoff 2.0: signoff-run passed
   signoff 2.0: power-count passed
   signoff 2.1: fifo-clear-synth passed
   signoff 2.1: gds passed
   signoff 2.1: views passed
   signoff 2.1: check-floorplan passed
   signoff 2.1: spare-table passed
   signoff 2.1: check-clocks-final passed
   signoff 2.1: skew-schedule passed
   signoff 2.1: hold-buffers passed
   signoff 2.1: exceptions passed
   signoff 2.1: verify-final passed
   SIGNOFF PASS dsync_fifo_clear: 31 passed; not applicable: rebuilt, levels, faults
   signoff 2.1: signoff-run passed
   sram_power: own total 18.172 mW = 10.369 + 7.803 standard cells, goal 23.000 mW
   signoff 2.1: power-count passed
   41 passed, 0 failed

The databases of 1.0, 1.1 and 2.0 are those of signoff-15: 856b132c,
ef0d94fb and 261186cb. Release 2.1 was built from 2.0's final database by
the metal-only ECO (``runs/eco-04-fifo-clear.rst``), with SHA-1 33a099c9, the same as the working tree's.

The verdict of ``dsync_fifo_clear`` under the release bars, with the frozen
table against 2.0's database (ports, pins, pin order, outline, placement,
base layers and the top metals), the goals of no cell added, removed,
resized or moved and 657 nets rerouted, 26 of 30 mutants caught, and the
record of 2.1 written before the run (commit 40eebee) matched:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       36 of 36 items passed

Our own checks of 2.1 wrote the same tables as the working tree
(``runs/skew_schedule.rst``, ``runs/hold_buffers.rst``,
``runs/exceptions.rst``, ``runs/spare_cells.rst``). Under the release
bars the kit's extra DRC rules and the density check were not run, since
the design has over 10,000 cells, as for the earlier releases.
