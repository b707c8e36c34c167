signoff-10: release 1.0 with the release bars
=============================================

Commit 992e05b, the first with the ECO stage on the routed database
(``runs/eco-01.rst``), was cloned into a new folder beside the project's
working tree, with ``build/`` a link to an empty folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

which builds the flow from synthesis to GDS, the views and our own checks,
and runs the sign-off command with its release bars, under which nothing
may be open. The whole run took 34 minutes on 8 threads. The ECO stage
found no miss at sign-off's parasitics and passed the routed database on
unchanged:

.. code-block:: text

   ECO check 5_3_fillcell.odb: func slow misses 0 setup 0.3843 hold 0.1547 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: func fast misses 0 setup 3.6896 hold 0.0589 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: shift slow misses 0 setup 17.0389 hold 0.1547 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: shift fast misses 0 setup 18.6577 hold 0.0589 slew 0 capacitance 0 fanout 0
   eco: no miss at sign-off's parasitics, the routed database passes on unchanged

The final database has the SHA-1 of run-14's and signoff-09's
(856b132c), so the figures of signoff-08, which the README quotes, are the
release's. The command's verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  coverage     5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  lvs          13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/loop_filter.sv:332: '!seed_ack' stuck at 1, in the logic of u_loop_filter.seed_write
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       36 of 36 items passed
   SIGNOFF PASS dsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own steps, each with its result line:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``gds``, ``views``
     - passed; ``views compare: every clock-to-output and insertion delay is shorter in the fast view``
   * - ``check-floorplan``
     - ``check_floorplan: all passed``; ``ok    starting utilization 51.3% (standard cells over the core less the SRAMs, 51.0 to 53.0)``
   * - ``check-clocks-cts``, ``check-clocks-final``
     - ``all passed`` in func and shift at the slow and the fast corner
   * - ``skew-schedule``
     - 80 rows ``ok``, none failed; ``wrote runs/skew_schedule.rst``
   * - ``hold-buffers``
     - ``ok    434 hold buffers, 7087 um2, 1.71% of 414449 um2 of standard cells (budget 8%)``
   * - ``exceptions``
     - passed; ``runs/exceptions.rst`` written
   * - ``verify-final``
     - ``SCAN TRACE PASS``, ``SCAN FLUSH PASS``, ``XCHECK PASS``
   * - ``make signoff``
     - ``10 passed, 0 failed``

The generated tables that the run rewrote came out equal to the committed
ones (the clone's working tree stayed clean).

The kit's extra DRC rules, which the release bars leave out at this size,
ran in signoff-09 on the same final database (clean checkout of f0d292f,
without ``--release``) and passed.

The same command with ``--release`` also ran in the project's working
tree on run-14's database at commit a81e37b, and gave the same
``SIGNOFF PASS dsync: 30 passed``.
