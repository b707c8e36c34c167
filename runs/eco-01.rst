eco-01: the ECO stage on the routed database
============================================

``mk/eco.mk`` and ``flow/eco.tcl`` add an ECO stage between the stock fill
stage and the routed database. It extracts the routed and filled database
as sign-off does (the kit's OpenRCX rules, one nominal extraction, the
capacitance times 1.12 at the slow corner and 0.88 at the fast one, the
resistance nominal) and times it in ``func`` and ``shift`` at both
corners, one session each with only that corner's Liberty. A miss is a
setup or hold slack under its target (0 ns, as sign-off requires) or a
slew, capacitance or fanout violation, with antenna diodes counted as
load and not as fanout. With no miss the database passes on unchanged.
Otherwise the repair runs on the same parasitics, only new and resized
cells move in legalisation, the changed nets are routed globally again,
every signal wire is routed again from its guides by the stock detailed
route of the ECO's own flow variant, and the result is timed again; a miss
left fails the stage.

The SPEFs that the stage writes equal sign-off's on the same layout: over
the 19,516 nets with parasitics, every net's total capacitance is 1.12 and
0.88 times the nominal one that sign-off writes with ``*C_UNIT 1.12`` and
``0.88`` (largest deviation 0.001%), and the resistances sum to the same
3,881,491.5 ohm.

On the release layout (run-14, rebuilt at commit f0d292f and again with
this stage) the stage reads what sign-off read in signoff-08:

.. code-block:: text

   ECO check 5_3_fillcell.odb: func slow misses 0 setup 0.3843 hold 0.1547 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: func fast misses 0 setup 3.6896 hold 0.0589 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: shift slow misses 0 setup 17.0389 hold 0.1547 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: shift fast misses 0 setup 18.6577 hold 0.0589 slew 0 capacitance 0 fanout 0
   eco: no miss at sign-off's parasitics, the routed database passes on unchanged

A whole flow from synthesis with the stage in it gave a final database
byte for byte equal to run-14's (SHA-1 856b132c).

Trial: the repair path
----------------------

Nothing misses on the release layout, so the repair was run as a trial at
commit 992e05b,
``make eco-trial ECO_VARIANT=hold100b_eco DSYNC_ECO_HOLD_TARGET=0.10``,
which asks for 100 ps of hold slack at sign-off's parasitics, the margin
that the flow's last hold repair at global route aims at. Its result stays
in its own variant; the flow's database is not changed.

.. code-block:: text

   eco: 2 misses at sign-off's parasitics, repairing
   repair_timing -hold -hold_margin 0.12
   [INFO RSZ-0046] Found 107 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 93 hold buffers.
   ECO: 106 new or resized cells
   ECO: 211 nets with new or changed pins
   ECO: 19409 signal wires cleared for detailed routing
   Route gate: setup WNS 0.384 ns at global route, limit -0.30 ns
   [INFO DRT-0199]   Number of violations = 7237.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.        (after 6 passes; then antenna repair, 122 to 0)
   ECO check 5_3_fillcell.odb: func slow misses 0 setup 0.3443 hold 0.2576 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: func fast misses 0 setup 3.6889 hold 0.1092 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: shift slow misses 0 setup 17.1116 hold 0.2576 slew 0 capacitance 0 fanout 0
   ECO check 5_3_fillcell.odb: shift fast misses 0 setup 18.6562 hold 0.1092 slew 0 capacitance 0 fanout 0
   eco: no miss left after the ECO

A first trial (variant ``hold100_eco``), run before the gate slack of the
repair session was moved ahead of legalisation, gave the same final DEF
byte for byte. Each trial's final database was judged by the sign-off
command with ``-D variant=NAME --only
slack,electrical,clocks,parasitics,corners,placement,routing,antenna,equiv,drc,lvs``:
all 11 checks passed on both (``SIGNOFF PARTIAL``, as any run with
``--only``).

.. list-table::
   :header-rows: 1

   * - figure
     - release layout (signoff-08)
     - ECO trial (sign-off, 11 checks)
   * - hold, fast corner, func
     - +0.059 ns
     - +0.109 ns
   * - setup, slow corner, func
     - +0.384 ns
     - +0.344 ns
   * - standard-cell area
     - 414,541 um2
     - 416,289 um2
   * - wirelength
     - 1,528,900 um
     - 1,530,767 um
   * - router and DRC violations
     - 0
     - 0

The ECO's own figures equal sign-off's on the trial to 0.1 ps (hold
+0.1092 against +0.109203, setup +0.3443 against +0.344327). Rerouting
every net from its guides cost 40 ps of setup at the slow corner. The 106
new or changed cells are all new delay cells (``sg13g2_dlygate4sd3_1``,
named ``hold*``): the trial's netlist has 540 of them against 434 before,
although the resizer's summary line counts 93 insertions; the difference
was not looked into.

The check was seen to fail on a bad input: ``make eco-after
ECO_VARIANT=base DSYNC_ECO_HOLD_TARGET=0.10`` times the unrepaired layout
as if it were an ECO's result and ends ``eco: 2 misses left after the
ECO`` with exit status 2.

The picture ``runs/eco-01.png`` is the trial's final layout.
