route-01: first routed layouts (run-05 to run-08)
=================================================

run-05 (flow at commit 739a52c, RTL at commit 89c5fa4) was the first run
to pass the gate ahead of detailed routing and reach GDS:

.. code-block:: text

   Route gate: setup WNS 0.305 ns at global route, limit -0.30 ns
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing converged in 10 minutes on 8 threads, with 1,417,205 um of
signal wire and 154,542 vias, and global routing had no overflow. The
clock check passed on the routed layout, but the skew schedule did not:

.. code-block:: text

   FAIL  es_banks at final, slow: 4 clock pins at -0.150 ns from the mean, plan +0.000 ns

The same happened in run-06 (commit 1e8e408, RTL at c7a41c1), at -0.132 ns.
The cause was the SPEF, not the tree. Reading it printed a thousand lines
such as

.. code-block:: text

   [WARNING STA-1652] build/flow/results/ihp-sg13g2/dsync/base/6_final.spef line 86079, pin clk_core_trunk_2:15 not found.

Each trunk buffer and its output net had the same name, and so did each
padding buffer and its net (``insert_buffer`` appends the same number to
both names). A SPEF node ``clk_core_trunk_2:15`` then reads as pin 15 of
the instance, and the reader dropped the node. The affected nets timed
with part of their parasitics or none: a 440 um trunk segment read
0.016 pF against 0.080 pF estimated at placement.

Fix (commit bbdcce9): trunk nets are named ``clk_core_trunk_net_N`` and
padding nets ``clock_pad_net_...``. The clock scripts now read the SPEF
through ``scripts/spef_check.tcl``, which fails when a driver with a load
has no parasitics. On run-06's SPEF it says

.. code-block:: text

   FAIL  1849 loaded drivers without parasitics in the SPEF, clk_core_trunk_0/X first

and on run-08's it passes. The only drivers left unannotated there are
unused SRAM outputs and the tree builder's dummy loads, which have no load.

run-08 (commit 6cf347d, RTL at commit d8e79c6), extracted with the flow's
rules, one corner and one mode per session:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - insertion, ``clk_core``
     - spread, ``clk_core`` / ``clk_line``
   * - func, slow
     - +0.177 ns
     - +0.061 ns
     - 2.423 ns
     - 0.334 / 0.119 ns
   * - func, fast
     - +3.689 ns
     - -0.010 ns
     - 1.081 ns
     - 0.160 / 0.067 ns
   * - shift, slow
     - +2.170 ns
     - +0.061 ns
     - 2.460 ns
     - 0.334 / 0.119 ns
   * - shift, fast
     - +6.039 ns
     - +0.010 ns
     - 1.097 ns
     - 0.160 / 0.067 ns

.. image:: run-08.png
   :width: 100%

The bank clocks came back to -0.039 ns from the mean at slow and the V1
capture registers to -0.045 ns, so the skew schedule passes. 384 hold
buffers take 1.57% of the standard-cell area. The flow's own IR analysis
read a worst drop of 3.2 mV on VDD and 2.5 mV on VSS, fed over all
TopMetal1 straps.

The fast-corner miss in func is a removal check, the core reset's release
from ``u_core_reset.stage2`` into ``u_out_calendar.bank_word[0]``, 10 ps
short. The flow repaired hold with an 80 ps margin after the tree, but
ORFS keeps ``HOLD_SLACK_MARGIN`` for that stage only, so the repair after
global route ran with none. Commit 3b011a3 sets a 50 ps margin there
through the global-route hook; its effect is judged in the sign-off run.

Not checked here: DRC, LVS and sign-off's own extraction, which the
sign-off run covers. run-07 (commit bbdcce9) was superseded by run-08 on
newer RTL before its checks ran.
