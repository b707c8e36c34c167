signoff-15: releases 1.0, 1.1 and 2.0 from a clean clone, with the extended test patch
======================================================================================

Commit 12755d3 adds two checks to the test patch of 1.1 and 2.0 (a check
of every beat of a newly seeded tributary against its nominal word, and a
seed, idle and seed sequence around the idle visit in the seed run). It was
cloned into a new folder beside the project's working tree, with
``build/`` a link to an empty folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 12:20 and ended at 14:32 (131 minutes), beside signoff-14
until 13:30. Every step passed:

.. code-block:: text

   SIGNOFF PASS dsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.0: signoff-run passed
   ...
   SIGNOFF PASS dsync_clear_alarms: 31 passed; not applicable: rebuilt, levels, faults
   signoff 1.1: signoff-run passed
   signoff 2.0: gds passed
   signoff 2.0: views passed
   signoff 2.0: check-floorplan passed
   signoff 2.0: check-clocks-cts passed
   signoff 2.0: check-clocks-final passed
   signoff 2.0: skew-schedule passed
   signoff 2.0: hold-buffers passed
   signoff 2.0: exceptions passed
   signoff 2.0: verify-final passed
   SIGNOFF PASS dsync_power: 31 passed; not applicable: rebuilt, levels, faults
   signoff 2.0: signoff-run passed
   sram_power: own total 18.151 mW = 10.369 + 7.782 standard cells, goal 23.000 mW
   signoff 2.0: power-count passed

The three databases are those of signoff-14: 856b132c (1.0), ef0d94fb
(1.1) and 261186cb (2.0). The test patch changes no RTL, so only the bench
figures could move, and the record check passed on all three.

==================  ========  ==========  =========  ========  =========
configuration       power     setup       hold       mutants   coverage
                    (mW)      (func,      (fast)     (all,     (lines,
                              slow)                  control)  branches)
==================  ========  ==========  =========  ========  =========
dsync               26.54     +0.384 ns   +0.059 ns  100, 95%  100, 100%
dsync_clear_alarms  26.61     +0.403 ns   +0.066 ns  100, 100% 100, 100%
dsync_power         12.94     +0.059 ns   +0.074 ns  90, 80%   100, 100%
==================  ========  ==========  =========  ========  =========

Against signoff-14, mutant 19 of 2.0 (bit 3 of the captured NCO phase) is
now caught, by the beat check in the run ``line_reset``. Mutants 8, 27 and
29 of the draw over all modules still survive, and 94, 95, 104 and 111 of
the draw over control logic. The own SRAM count equals that of
signoff-14.
