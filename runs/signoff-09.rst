signoff-09: release 1.0 from a clean checkout
=============================================

Commit f0d292f was checked out into a new folder, with ``build/`` a link
to an empty folder, and ``make signoff`` ran there: the flow from
synthesis to GDS (20 minutes), the views, our own checks and the sign-off
command (15 minutes). The final database is byte for byte the one of
run-14 (the same SHA-1), so every figure below equals those of signoff-08
on run-14, which the README quotes. The clean checkout lies outside the
project's working tree, where the command finds no lock to compare; the
lock was compared on run-14 in signoff-08, with the same limits file.

The command's verdict lines:

.. code-block:: text

   signoff 1.6d: dsync (block, ihp-sg13g2)
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     5 of 5 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          13 of 13 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/loop_filter.sv:332: '!seed_ack' stuck at 1, in the logic of u_loop_filter.seed_write
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       36 of 36 items passed
   figures: ... die_area_um2=1.4631e+06 ... cell_area_um2=4.1454e+05 power_mw=26.545
            period_ns=8.7 setup_slack_ns=0.38426 hold_slack_ns=0.058865 ...
   SIGNOFF PASS dsync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Our own steps, in the order of ``make signoff``, each with its last line:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``gds``
     - passed (6_final.gds written)
   * - ``views``
     - passed: ``views compare: every clock-to-output and insertion delay is shorter in the fast view``
   * - ``check-floorplan``
     - ``check_floorplan: all passed``; starting utilization 51.3%, free area 583,698 um2, starting cell area 335,965 um2 under the ceiling of 340,281 um2; both modes' constraints match and ``check_setup`` is clean
   * - ``check-clocks-cts``
     - ``all passed`` in func and shift at the slow and the fast corner
   * - ``check-clocks-final``
     - ``all passed`` in func and shift at the slow and the fast corner
   * - ``skew-schedule``
     - every row ``ok``, within 100 ps of plan; ``wrote runs/skew_schedule.rst``
   * - ``hold-buffers``
     - ``ok    434 hold buffers, 7087 um2, 1.71% of 414449 um2 of standard cells (budget 8%)``
   * - ``exceptions``
     - ``ok    wrote runs/exceptions.rst``; no endpoint unconstrained in either mode
   * - ``verify-final``
     - ``SCAN TRACE PASS`` (3,750 flip-flops on 8 chains), ``SCAN FLUSH PASS`` (0 mismatches), ``XCHECK PASS`` (4,705 core cycles, 0 unknown)
   * - ``signoff-run``
     - ``SIGNOFF PASS dsync: 29 passed``

The last line of ``make signoff`` was ``10 passed, 0 failed``. The three
generated tables that the run rewrote (``runs/skew_schedule.rst``,
``runs/hold_buffers.rst``, ``runs/exceptions.rst``) came out equal to the
committed ones.

CI on a fresh clone of the same commit (``.ci/run`` with an empty
``HOME``) ended ``4 passed, 0 failed``: sources, bench, coverage and
mutants; the flow through global placement; the early sign-off; and the
floorplan check, which read a starting utilization of 51.3%.
