signoff-01: the first whole sign-off run
========================================

``make signoff`` at commit 3b011a3 (RTL at commit d8e79c6) rebuilt the flow
from the tree to GDS (run-09), wrote the views, passed every one of our own
checks and then ran ``signoff run signoff/dsync.toml`` whole:

.. code-block:: text

   signoff: gds passed
   signoff: views passed
   signoff: check-floorplan passed
   signoff: check-clocks-cts passed
   signoff: check-clocks-final passed
   signoff: skew-schedule passed
   signoff: hold-buffers passed
   signoff: verify-final passed
   SIGNOFF FAIL dsync (not signed off): 27 passed; failed: slack, electrical, record

Everything else passed, DRC, LVS, antennas, routing, the grid, IR drop,
crossings, equivalence, gate-level simulation and the clock checks among
them. The failures:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.32679 ns (at least 0), u_in_port.u_pop.word[0]$_DFFE_PN0P_/Q to u_in_port.u_decoder.group_types[4]$_DFFE_PN0P_/D; 11 of 8038 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.054201 ns (at least 0), u_in_port.u_table.g_slot[96].value[8]$_DFF_PN0_/Q to scan_out[6]
   fail hold/func/fast_1p32V_m40C: -0.006953 ns (at least 0), u_loop_filter.step[7]$_DFF_PN0_/Q to loop_ram.macro/A_DIN[38]; 4 of 8020 endpoints miss
   fail slew/func/slow_1p08V_125C: 24 pins over; worst _13822_/B1 3.116 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_out_calendar.visit_fill[2]$_DFF_PN0_/Q 337.2 fF (at most 300)
   error run: runs/signoff.csv has no row for dsync: run once with --record, and commit it

The flow's own extraction had the same database at +0.284 ns of setup at
the slow corner. The failing path runs through a chain of repair's fan-out
buffers, all ``sg13g2_buf_1`` driving 100 to 211 fF at slews of 0.6 to
1.3 ns, where sign-off's maximum-RC corner adds about 0.1 ns a stage. The
slew and capacitance misses are of the same kind. At the fast corner the
flow's last hold repair ran with 50 ps of margin on its global-route
estimate, which sign-off's minimum-RC extraction used up.

Fix (commits 0fd9178 and 6a6b1b3): ``sg13g2_buf_1`` is left out from
synthesis on, repair keeps 20% of the slew and capacitance limits in hand,
and hold is repaired with 100 ps of margin after the tree and after global
route. signoff-02 judges the result, with ``--record`` so that the record
check has its figures.

Power on the workload was 25.5 mW. Not run here: nothing was left out of
the command's run.
