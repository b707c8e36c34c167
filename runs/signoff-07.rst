signoff-07: the fitted parasitics close every check
===================================================

run-14 is the whole flow at commit 753d8a1 (RTL d8e79c6), the first with
the wire and via figures fitted to the extraction (``runs/rc-01-fit.rst``).
``make signoff-run`` on it:

.. code-block:: text

   PASS  electrical   ...
   PASS  slack        36 of 36 items passed
   PASS  goals        ...
   FAIL  record       28 of 36 items passed, 0 s
           fail setup_slack_ns: 0.38426, recorded as 1.1349 (within 0.174)
           fail die_area_um2: 1.4631e+06, recorded as 1.7704e+06 (within 3.54e+04)
   SIGNOFF FAIL dsync (not signed off): 29 passed; failed: record

Every check of the command passed but the record, whose figures had moved
with the new outline and the new constraints of scan shift. signoff-08
ran the command again on the same database with ``--record``, which
renewed ``runs/signoff.csv`` and gave ``SIGNOFF PASS dsync: 29 passed``. Our own checks passed: the floorplan check,
both clock checks, the skew schedule (every row within 100 ps of plan),
the hold-buffer table, the exception table, the scan flush and the
four-state check.

What the fit changed
--------------------

With the flow's estimates now as heavy as the extraction, the repair after
the tree and after global route saw the long nets as sign-off does. Setup
at global route read +0.137 ns, where run-13 had read +1.23 ns on the
platform's figures and then signed off at +0.187 ns. The leaf padding
settled in five rounds, and the SRAM clock pins that run-13 left 111 ps
early now lie within 31 ps of the core mean at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-06 (run-13)
     - signoff-07 (run-14)
   * - setup, slow, func
     - +0.187 ns
     - +0.384 ns
   * - hold, fast, func (register and output)
     - +0.040 ns, +0.006 ns
     - +0.059 ns, +0.070 ns
   * - capacitance
     - 3 pins over 300 fF
     - met
   * - skew schedule, worst row
     - -0.111 ns (``nco_state``)
     - -0.060 ns (V1 capture group, slow)
   * - flow's final hold against sign-off's, fast
     - +0.03 ns against +0.006 ns
     - +0.05 ns against +0.059 ns
   * - standard-cell area
     - 416,325 um2
     - 414,541 um2
   * - hold buffers
     - 544 (2.13%)
     - 434 (1.71%)
   * - wirelength
     - 1,513,300 um
     - 1,528,900 um
   * - power, workload, typical
     - 27.2 mW
     - 26.5 mW

The hold gap
------------

On the first floorplan, fast-corner hold signed off at +0.002 ns while the
flow read +0.092 ns on the same database. On run-14 the flow's final
report reads +0.05 ns and sign-off +0.059 ns, and the last hold repair (at
global route, with 100 ps of margin) now times on the fitted figures, 11%
lighter at the fast corner as sign-off times it. What was read of the old
gap: the flow's final report read one nominal extraction for both corners,
where sign-off takes 12% off the capacitance at the fast corner, and the
last hold repair, at global route, timed the wires on the platform's
figures, which read Metal5 at 0.086 fF/um against the extraction's 0.204
and a via at 2 ohm against 20 (``runs/rc-01-fit.rst``). The old gap was not
taken apart path by path on the first floorplan's database, so the share
of each cause in its 90 ps is not known.

The worst setup path is now the NCO update, from ``capture_freq`` into the
``nco_state`` write (+0.384 ns). The plan's early V1 capture offset would
serve it, but the path meets without one, so no offset is built and every
register stays at its tree's mean.
