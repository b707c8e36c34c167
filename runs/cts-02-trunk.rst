cts-02 to cts-04: trunk, leaf padding and local clusters
========================================================

From cts-02 on, ``flow/clock_roots.tcl`` builds the roots before the tree
builder runs. Each clock mux is fixed behind its pin. ``clk_core`` runs
through a trunk of ``sg13g2_buf_16`` along the middle of the core to the
centre of its sinks, under a non-default rule of twice the width and
spacing, and ``clk_scan`` reaches the line mux through a trunk of its own.
The builder then works from the trunk's tap, the line mux and the 144 gated
clocks (``-clk_nets``).

cts-02 (trunk buffers 300 um apart, flow at commit 25d9cab less the leaf
padding, RTL at commit addc012) cut the insertion but left the branches
unbalanced. With the nets given to it, the builder found no timing path
for its latency balancing and inserted no delay buffer:

.. code-block:: text

   [WARNING CTS-0179] No paths found for pin u_core_reset.stage1$_DFF_PN0_/CLK.
   [INFO CTS-0036]  inserted 0 delay buffers

.. list-table:: cts-02, slow corner, mode func, late arrivals in ns
   :header-rows: 1

   * - sinks
     - count
     - earliest
     - mean
     - latest
   * - SRAM clock pins
     - 15
     - 1.809
     - 1.955
     - 2.021
   * - free core registers
     - 1,188
     - 2.131
     - 2.287
     - 2.386
   * - gated core registers
     - 1,792
     - 2.288
     - 2.359
     - 2.648
   * - free line registers
     - 46
     - 0.756
     - 0.766
     - 0.776
   * - gated line registers (FIFO words)
     - 304
     - 1.258
     - 1.298
     - 1.368

The clock check failed in both modes:

.. code-block:: text

   FAIL  core tree arrival spread 0.840 ns over 0.8
   FAIL  line tree arrival spread 0.612 ns over 0.5
   check_clocks func slow: 2 failures
   FAIL  core tree insertion delay 2.731 ns over 2.7
   check_clocks shift slow: 3 failures

Fix (cts-03, commit 25d9cab): ``flow/balance_leaves.tcl`` pads every leaf
net whose sinks arrive more than 80 ps ahead of their tree's mean with one
``sg13g2_buf_2`` in front of those sinks, and repeats up to six rounds. The
SRAM clock pins and the free line registers moved up to the mean, and
every limit passed. cts-04 (commit bb6c1b7) spaced the trunk buffers 450 um
apart and kept the builder's clusters of clock gates and SRAM pins within
150 um, which cut the latest arrival by 30 ps.

.. list-table:: after the tree, placement parasitics, ns
   :header-rows: 1

   * -
     - cts-02
     - cts-03
     - cts-04
   * - ``clk_core`` insertion, func slow
     - 2.648
     - 2.604
     - 2.576
   * - ``clk_core`` spread, func slow
     - 0.840
     - 0.319
     - 0.341
   * - ``clk_line`` spread, func slow
     - 0.612
     - 0.102
     - 0.102
   * - ``clk_core`` insertion, shift slow
     - 2.731
     - 2.687
     - 2.659
   * - ``clk_line`` insertion, shift slow
     - 2.482
     - 2.444
     - 2.277
   * - setup WNS after repair, slow
     - +0.026
     - +0.060
     - +0.048
   * - hold buffers
     - 187
     - 242
     - 286

cts-03 and cts-04 ran on the RTL of commit 89c5fa4.

The latest sinks in cts-04 are configuration-table registers behind their
clock gate: the gate cell (``sg13g2_slgcp_1``, the kit's only scan clock
gate) drives 0.037 pF to its branch's first buffer, 0.34 ns, and the branch
adds 0.37 ns. In mode shift ``clk_scan`` came to the core mux from a pin 134
um below it, 80 ps later than ``clk_core``. run-05 places ``clk_scan`` next
to ``clk_core`` and each clock gate at the centre of the registers it gates.

Not checked: all figures are before routing.
