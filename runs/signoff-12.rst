signoff-12: release 1.1 from a clean clone, with the release bars
=================================================================

Commit 9076aab was cloned into a new folder beside the project's working
tree, with ``build/`` a link to an empty folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

which builds and judges release 1.0 first (flow to GDS, views, our own
checks, sign-off of ``dsync``), then makes the ECO of release 1.1 on that
database and judges it the same way (sign-off of ``dsync_clear_alarms``).
The whole run took 71 minutes on 8 threads and ended

.. code-block:: text

   signoff 1.0: gds passed
   signoff 1.0: views passed
   signoff 1.0: check-floorplan passed
   signoff 1.0: check-clocks-cts passed
   signoff 1.0: check-clocks-final passed
   signoff 1.0: skew-schedule passed
   signoff 1.0: hold-buffers passed
   signoff 1.0: exceptions passed
   signoff 1.0: verify-final passed
   signoff 1.0: signoff-run passed
   signoff 1.1: gds passed
   signoff 1.1: views passed
   signoff 1.1: check-clocks-final passed
   signoff 1.1: skew-schedule passed
   signoff 1.1: hold-buffers passed
   signoff 1.1: exceptions passed
   signoff 1.1: verify-final passed
   signoff 1.1: signoff-run passed
   18 passed, 0 failed

An earlier start of the same clone, with ``SIGNOFF_FLAGS="--release
--record"``, was stopped after the 1.0 sign-off step had failed at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. The figures of 1.1 were then recorded in
a run of their own in the working tree (commit 9076aab, SIGNOFF PASS
``dsync_clear_alarms``, 30 passed), and this run started afresh from an
empty ``build/``.

Release 1.0 came out byte for byte as released: its final database has
the SHA-1 856b132c of signoff-10, and

.. code-block:: text

   SIGNOFF PASS dsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``lock`` at 3 of 3 items, the clone finding the locked folder beside
it. The ECO's final database has the SHA-1 ef0d94fb, the same as attempt 7
in the working tree (``runs/eco-03-clear-alarms.rst``). Its timing ECO
found no miss at sign-off's parasitics:

.. code-block:: text

   ECO check 5_3_fillcell.odb: func slow misses 0 setup 0.4030 hold 0.1631 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: func fast misses 0 setup 3.6912 hold 0.0661 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: shift slow misses 0 setup 17.0537 hold 0.1630 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: shift fast misses 0 setup 18.6482 hold 0.0661 slew 0 capacitance 0 fanout 0
   eco: no miss at sign-off's parasitics, the routed database passes on unchanged

and the sign-off of the ECO's configuration gave

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 2 changes
           note: placement: frozen.except allows 814 changes
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      16 of 16 items passed
           note: survivor 100 (control): dsync.sv:82: rst_line_n stuck at 1 in 'rst_line_n && rst_core_n', in the logic of u_in_port.line_rst_n
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        6 of 6 items passed
   PASS  record       36 of 36 items passed
   SIGNOFF PASS dsync_clear_alarms: 31 passed; not applicable: rebuilt, levels, faults

The README gives every check's line. Its figures: setup slack +0.403 ns
(func, slow), hold slack +0.066 ns (fast, both modes), 1,201 cells added,
814 removed, 3 resized, 0 moved, 3,186 nets rerouted, power 26.6 mW on the
workload at the typical corner, IR drop 0.064%.

The tables that the clone wrote into ``runs/`` (skew schedule, hold
buffers, exceptions) equal the committed ones: the clone's working tree
was clean after the run. CI on a fresh clone of 0ad01da, with an empty
``HOME`` and niced beside the first start of this clone, passed its six
steps in 9.8 minutes (ci-06).

Not run here: the kit's extra DRC rules and its density check, which the
release bars leave out above 10,000 cells, for both releases.
