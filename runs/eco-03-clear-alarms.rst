eco-03: release 1.1, attempt 7: the capacitance miss and the skew schedule
==========================================================================

Attempt 6 (``runs/eco-02-clear-alarms.rst``, signoff-11) left two misses:
``u_in_port.u_decoder.command_slot[6]`` drove 300.3 fF against the kit's
300 at the slow corner, and ``wptr_ram``'s clock pins arrived 101 ps before
the core registers' mean, against the skew schedule's 100 ps. This record
gives their causes as read from attempt 6's database, the changes of
commits 307a448 and ec9096c, and attempt 7, which ran ``make release`` on
the 1.0 database in the working tree at ec9096c.

Causes
------

*Capacitance.* The timing ECO's own extraction gave the net the same
parasitics as sign-off's (0.2686 pF of wire at the slow corner in both
SPEFs). In a session on that extraction, ``report_check_types`` showed the
pin at -0.29 fF of slack, while the timer's violation count, which the
ECO check summed, gave 0: the count leaves out a miss within the timer's
tolerance, and sign-off fails any negative slack. So the check passed the
database on unchanged. Upstream, the functional ECO's repair had judged
the net on placement parasitics at 224 fF, under the 240 fF that the
flow's margin of 20% allows. The net runs from the decoder in the middle
of the core to the clear's decode in the fill monitor's area, 1 mm east.
Over the ECO's changed nets of more than 50 fF, the routed wire
capacitance came to 1.15 times the nominal placement estimate at the
median and 1.73 times at most.

*Skew schedule.* Between 1.0 and attempt 6, the upper levels of the core
tree's register branch (``clknet_4_*`` and ``clknet_5_*`` of
``clk_core_trunk_net_3_regs``) kept their resistance to the ohm, and their
capacitance rose by 2 to 9 fF: coupling to the ECO's new wires beside
them. The arrivals grew by 5 to 9 ps from the second level down, and the
registers' mean moved 10 ps later, while ``wptr_ram``'s pins, fed by a
chain of three pad buffers from a leaf of the tree's other branch, did not
move. 1.0 had left those pins 91 ps ahead of the mean.

Changes
-------

- ``flow/eco.tcl``: a slew or capacitance kind counts at least one miss when
  its worst slack is below zero, and the repair, if it runs, takes margins
  of 2%. On attempt 6's database the check now reports ``capacitance 1`` at
  the slow corner in both modes, where it reported 0; on the 1.0 database
  it still reports no miss, and the 1.0 database is passed on unchanged.
- ``flow/functional_eco.tcl``: after ``repair_timing``, the changed nets are
  repaired again at a capacitance margin of 40%, with every other net held
  by ``dont_touch``, so that only buffers on the ECO's own nets are added.
  A trial of this on the global-route database, before it was put in the
  script, added 9 buffers at 40% and 5 at 30%, and sized no cell.
- ``mk/release.mk`` and ``flow/functional_eco.tcl``: the middle buffer of
  ``wptr_ram``'s pad chain, ``clock_pad_2_1316890``, becomes
  ``sg13g2_dlygate4sd1_1``, the kit's smallest delay cell, of the same
  size, in its place. Measured by the skew schedule's script in attempt
  6's database before the change, ``sg13g2_buf_2``, ``buf_8`` or
  ``buf_16`` in that place, ``buf_2`` or ``buf_8`` in the place after it,
  or ``buf_8`` in the place before it each made the pins earlier (112 to
  131 ps ahead), since ``buf_4`` is the slowest of them at these loads. The delay cell put them 11 ps (slow) and 6 ps (fast) ahead,
  with ``wptr_ram``'s paths at a worst hold slack of 0.121 ns (fast) and
  setup slack of 1.691 ns (slow) on sign-off's parasitics.
- ``scripts/frozen_except.py`` lists the changed pad in
  ``eco/clear_alarms_frozen.toml``, and the frozen table's reason in
  ``signoff/dsync_clear_alarms.toml`` names it.

Attempt 7
---------

``make release`` took 23.6 minutes on 8 threads, the 1.0 database being
there already (its timing ECO stage was run again, since its script had
changed, found no miss and passed the database on unchanged; the final
database kept its SHA-1 856b132c).

.. code-block:: text

   ECO: clock pad clock_pad_2_1316890 from sg13g2_buf_4 to sg13g2_dlygate4sd1_1
   repair_design -slew_margin 40 -cap_margin 20
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 169 buffers in 45 nets.
   repair_timing -setup -setup_margin 0.05
   [INFO RSZ-0098] No setup violations found
   ECO: 1826 changed nets repaired at a capacitance margin of 40%, 19039 nets held
   repair_design -slew_margin 40 -cap_margin 40
   [INFO RSZ-0036] Found 9 capacitance violations.
   [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
   Functional ECO after repair (placement parasitics)
     slow  setup WNS   0.739 TNS     0.000  hold WNS   0.187 TNS     0.000
     fast  setup WNS   3.705 TNS     0.000  hold WNS   0.062 TNS     0.000
   ECO: 814 cells removed, 814 nets left empty and removed
   ECO: 1201 cells added, 814 removed, 1612 nets with new or changed pins

Detailed routing ran five passes (4,287, 2,076, 2,068, 79 and 0
violations) and three rounds of antenna repair (672, 27, 16, then 0). The
timing ECO of ``mk/eco.mk`` then found no miss at sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.0
     - setup, attempt 7
     - hold, 1.0
     - hold, attempt 7
   * - func, slow
     - +0.384
     - +0.403
     - +0.155
     - +0.163
   * - func, fast
     - +3.690
     - +3.691
     - +0.059
     - +0.066
   * - shift, slow
     - +17.039
     - +17.054
     - +0.155
     - +0.163
   * - shift, fast
     - +18.658
     - +18.648
     - +0.059
     - +0.066

Sign-off of ``dsync_clear_alarms`` on this database in the working tree
(eco7-full) passed every check but ``electrical``, whose only failure was
the pending row of the capacitance miss, which no longer failed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 90 s
   FAIL  electrical   19 of 20 items passed, 387 s
           fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row dsync_clear_alarms:electrical:capacitance/*/slow_1p08V_125C: remove the row
   PASS  slack        36 of 36 items passed, 388 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL dsync_clear_alarms (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

With the row removed, ``--only lock,electrical`` gave ``PASS  electrical
19 of 19 items passed``. The worst load at the slow corner is now
``_16098_/Y`` at 278.1 fF, a net of 1.0 that had the same figure there.
Sign-off's frozen figures: 1,201 cells added (goal 1,300), 814 removed, 3
resized (the pad among them), 0 moved, 3,186 nets rerouted (goal 3,300).

Our own checks on the database all passed (``make views check-clocks-final
skew-schedule hold-buffers exceptions verify-final`` in the ECO's variant).
``wptr_ram``'s clock pins are 8 ps before the core mean at the slow corner
and 4 ps at the fast one (``runs/skew_schedule.rst``); the core tree's
insertion delay is 2.355 ns and its spread 0.341 ns at the slow corner in
func; 434 hold buffers make 1.69% of the cell area.

The layout below marks the 1,201 new cells and the changed pad in red.
The pad is the one mark near ``wptr_ram`` at the west end of the north
row.

.. image:: eco-03.png

The verdict of both configurations from one clean ``make signoff`` is in
the record of the sign-off run that follows.
