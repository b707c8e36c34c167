checks-01: our own sign-off scripts on bad inputs
=================================================

``make signoff`` runs, besides the sign-off command, the checks that the
command does not measure. Each was seen to fail once:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - ``scripts/check_clocks.tcl``
     - the tree of cts-01
     - ``FAIL  core tree insertion delay 3.049 ns over 2.7``
   * - ``scripts/check_clocks.tcl``
     - the tree of cts-02
     - ``FAIL  core tree arrival spread 0.840 ns over 0.8``
   * - ``scripts/spef_check.tcl``, through the clock check
     - run-06's SPEF
     - ``FAIL  1849 loaded drivers without parasitics in the SPEF``
   * - ``scripts/skew_schedule.tcl``
     - a copy of ``flow/skew_schedule.tcl`` that marks the bank offset
       built, on run-06's tree
     - ``FAIL  es_banks at cts, slow: 4 clock pins at -0.027 ns from the mean, plan -0.300 ns``
   * - ``scripts/hold_buffers.tcl``
     - run-06's database with 5,761 fan-out buffers and NAND gates renamed
       ``hold...``
     - ``FAIL  6048 hold buffers, 48826 um2, 12.39% of 394215 um2 of standard cells (budget 8%)``
   * - ``scripts/hold_buffers.tcl``
     - 2.0's final database with its 55 short-branch delay cells renamed
       ``late_delay_...`` (hold-01)
     - ``FAIL  55 delay cells outside the spare islands with the name of no listed step:``
   * - ``make antenna-strict`` (``scripts/antenna_report.py``)
     - the GDS of releases 2.0 and 2.1 (antenna-01); a hand-drawn layout
       of one 0.1 um2 gate under 32 um2 of Metal1; a report file that does
       not exist
     - ``antenna: FAIL 12 gates over their bar``; ``FAIL Ant.b_Metal1
       320``; ``antenna: FAIL cannot read missing.lyrdb``
   * - ``scripts/antenna_deck.py``
     - a copy of the kit's deck with the diode flag's area changed from
       0.16 to 0.5 um2
     - ``antenna_deck: diode flag: 0 matches in the kit's deck, expected 1``
   * - ``scripts/check_floorplan.tcl``, ``scripts/check_constraints.tcl``
     - see ci-01
     -
   * - ``mk/eco.mk`` (``eco-after``), with ``flow/eco.tcl``
     - the unrepaired release layout taken as an ECO's result, with a hold
       target of 0.10 ns (see eco-01)
     - ``eco: 2 misses left after the ECO``, exit 2
   * - ``make prove-mutant92``
     - its own second case, a mutant without ``!job_busy`` in the seed
       write, on every run
     - ``prove-mutant92 negative: DONE (FAIL, rc=2)``, which the target
       requires; a pass there, or no verdict in either case, fails it

Each exits 1 on these inputs, and ``make`` stops the step. Starting
utilization stays in the floorplan check. The constraints limit no clock
slew (``set_max_transition -clock_path``), so no clock-slew script is
needed; sign-off's own clock-pin slew limit still applies.

The clock checks and the skew schedule read the routed database's SPEF
from the flow (``6_final.spef``, the flow's single set of extraction
rules), not sign-off's per-corner parasitics. The scan flush and the
four-state check come from ``mk/verify.mk`` and are run by the same
target.
