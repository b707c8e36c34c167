signoff-14: releases 1.0, 1.1 and 2.0 from a clean clone
========================================================

Commit d13c6aa was cloned into a new folder beside the project's working
tree, with ``build/`` a link to an empty folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 11:08 and ended at 13:30 (142 minutes), sharing the machine
with a CI run and, from 12:20, with signoff-15. Every step passed:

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
   SIGNOFF PASS dsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.0: signoff-run passed
   signoff 1.1: gds passed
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

The databases came out as follows:

=======  ==========  ===================================================
release  SHA-1       against earlier builds
=======  ==========  ===================================================
1.0      856b132c    as released, and as in signoff-13
1.1      ef0d94fb    as released, and as in signoff-13
2.0      261186cb    as the build of commit 63ecdb7 in a separate checkout
=======  ==========  ===================================================

Main figures of each configuration:

==================  ========  ==========  =========  ========  =========
configuration       power     setup       hold       mutants   coverage
                    (mW)      (func,      (fast)     (all,     (lines,
                              slow)                  control)  branches)
==================  ========  ==========  =========  ========  =========
dsync               26.54     +0.384 ns   +0.059 ns  100, 95%  100, 100%
dsync_clear_alarms  26.61     +0.403 ns   +0.066 ns  100, 100% 100, 100%
dsync_power         12.94     +0.059 ns   +0.074 ns  87, 80%   100, 100%
==================  ========  ==========  =========  ========  =========

The record check of ``dsync_power`` compared this run's figures with those
recorded from the same database in the separate checkout, and passed. The
own SRAM count that this run wrote is in ``runs/power-03-count-2.0.rst``,
equal to the count made in the separate checkout.
