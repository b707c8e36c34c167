cts-01: the tree builder alone
==============================

The first clock tree, built by ``clock_tree_synthesis`` from the clock muxes
with the kit's fanout limit (leaf clusters of 8 sinks within 60 um, 100 um
between buffers, ``sg13g2_buf_16`` at the root), RTL at commit addc012 and
the flow at commit 5ddfe82. Timing repair followed in ``flow/post_cts.tcl``.

The builder split each clock into a macro tree (the 128 configuration-table
clock gates, the 16 FIFO word gates and the 15 SRAM clock pins) and a
register tree, and balanced them with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 143 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1188 sinks.
   [INFO CTS-0036]  inserted 68 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 81

The core clock mux ended at (1394, 302) um, in the middle of the die, so the
1,394 um net from the ``clk_core`` pin was driven by the port alone. The
slowest clock path, slow corner, mode func:

.. code-block:: text

     1    0.209    0.250    0.493    0.493 ^ clk_core (in)
     2    0.049    0.199    0.519    1.012 ^ u_core_clock_mux.u_mux/X (sg13g2_mux2_2)
     ...  13 buffers, five of them delay buffers ...
     5    0.146    0.131    0.173    2.868 ^ clkbuf_leaf_6_core_clk/X (sg13g2_buf_8)

``scripts/check_clocks.tcl`` failed on this database, which was its first
failing input:

.. code-block:: text

   FAIL  core tree insertion delay 3.049 ns over 2.7
   check_clocks func slow: 1 failures

Diagnosis: a tree started from wherever the placer left the mux costs a
nanosecond before its first branch, half at the pin and half in the weak
mux driving a long wire. Insertion then exceeds 2.7 ns by 0.35 ns, while
the spread is well inside its limit.

Fix: the mux is fixed right behind its pin and drives a trunk of
``sg13g2_buf_16`` along the middle of the core to the centre of the core
tree's sinks, where the builder starts (cts-02).

.. list-table::
   :header-rows: 1

   * - slow corner, mode func, placement parasitics
     - cts-01
   * - ``clk_core`` insertion, latest sink
     - 3.049 ns (limit 2.7)
   * - ``clk_core`` arrival spread
     - 0.291 ns
   * - ``clk_line`` insertion, spread
     - 1.666 ns, 0.262 ns
   * - setup WNS after repair
     - +0.040 ns
   * - hold buffers
     - 306

Global route of this database (grt-01, layer adjustments 0.65, 0.5, 0.15
and 0.15 on Metal2 to Metal5) finished without overflow after three extra
iterations, with Metal2 at 45.5% and Metal3 at 42.2% of their derated
capacity, 1,844,215 um of wire, setup WNS +0.244 ns at slow and no antenna
violation. Fast-corner hold read -0.040 ns there, on a synchronizer's first
stage.

Not checked: the spread in mode shift, and the run was not routed further.
Arrivals are the late arrivals at each register and SRAM clock pin in a
session with one corner loaded (``scripts/check_clocks.tcl``).
