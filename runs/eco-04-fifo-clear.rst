eco-04: release 2.1, the metal-only ECO on the 2.0 database
============================================================

Release 2.1 builds the FIFO overflow handshake of ``eco/fifo_clear_rtl.patch``
from spare cells of release 2.0 (specification, section Layout of release
2.1). ``flow/fifo_clear/eco.tcl`` reads 2.0's final database (SHA-1
261186cb), connects five islands, routes the changed nets and writes the
``fifo_clear`` variant's filled database, from which the stock final-report
and GDS stages run. Every attempt kept the cells of 2.0 where they were;
they differ in how the new wires were routed and which masks changed. The
masks were compared with ``scripts/mask_diff.py``, which flattens both GDS
files and XORs each metal and via layer, and which failed on attempt 1
with Metal4 held.

The logic
---------

The script found the line flag's next state as an ``a21oi`` of the line
reset, the inverted flag and the overflowing push, so the push comes as
its inverse on ``_03072_`` and the reset as its active-high copy on
``net14045``. The line-side flip-flops went to ``spare_16`` to
``spare_18``, nearest the line flag at (1,952, 306) um, and the core
acknowledge and the alarm to ``spare_15`` and ``spare_09``, nearest the
core's synchronizer and the clear command. The loads that the edits add to
nets of 2.0, and the worst setup slack through each on placement estimates
before and after (``build/flow/eco/fifo_clear/loads.txt``, release run):

.. code-block:: text

   _00301_                  1 -> 1 loads  setup slack 5.229 -> 4.191 ns
   _03072_                  1 -> 2 loads  setup slack 37.829 -> 36.691 ns
   line_active              3 -> 4 loads  setup slack 3.759 -> 3.320 ns
   net14045                 5 -> 7 loads  setup slack 4.233 -> 4.140 ns
   net16288 (clear copy)    4 -> 5 loads  setup slack 5.586 -> 5.559 ns
   fifo_overflow            2 -> 3 loads  setup slack 6.787 -> 6.940 ns
   clknet_leaf_26_clk_core_trunk_net_3_regs  7 -> 8 loads

No net of 2.0's worst path (``u_in_port.u_pop.word[8]`` to
``u_es_writer.group_types[2]``) is touched. Every clock leaf, reset and
scan-enable net that gains a pin ends at eight loads or fewer.

Attempts
--------

*Attempt 1: the stock sequence.* ``global_route -start_incremental``, the
edits, ``dbWire_destroy`` on the 48 nets whose pins changed,
``global_route -end_incremental`` and ``detailed_route`` over the whole
database. The router found 568 violations in its first pass and none after
the third (370 s), and no antenna broke. But it rewrote 643 nets, not 48,
and the masks changed on every layer up to Metal5. The own clock checks
then found six drivers of the clock trunks without parasitics
(``clk_core_trunk_2/X`` first), as in the ECO of release 1.1: the router
had read their wires back under the trunk's non-default rule.

*Attempt 2: new wires low, taps without upper wires.* The changed nets
were routed globally on Metal2 and Metal3 only, and every clock leaf,
reset and scan-enable net was chosen among those without wires above
Metal3 (4,556 of 2.0's nets have some). The clear command and the line
reset have no such tap with room (every copy of the clear with fewer than
eight loads reaches Metal4 or Metal5), so those two taps keep upper wires.
Lowering the detailed router's top layer as well stopped at the kept nets'
guides (DRT-0155), so it kept its full range. The router now found 2,803
violations in its first pass, where it repairs the released wires that it
reads back all over the die, and rewrote 640 nets. Metal4 and Metal5
changed almost as much as in attempt 1.

*Release database: attempt 2 with the trunks rerouted.* The clock trunk
nets under the rule ``clock_trunk`` are routed again from their guides, as
1.1's ECO does. Extraction then annotates every driver, and this is the
database that ``make fifo-clear`` builds.

*Attempt 3: the changed nets alone.* In a scratch session read from the
edited database's DEF, every kept net became a special net with its wires
as special shapes, so that the router saw them as fixed, and only the 48
changed nets were routed, on Metal1 to Metal3, and copied back. This held
all but the changed nets' own old wires: Metal4 changed by 35 um2 and
Metal5 by 219 um2, all of it from the three changed nets that had wires
there in 2.0 (``fifo_overflow``, the clear copy and ``line_active``). It
left six new violations against the router's checker: four where the
special shapes had lost the released wires' patch rectangles, and two where
the alarm's multiplexer output on ``spare_09`` lies under another net's
Metal2. It did not reach a clean database in the time given, and its
script is not part of the flow.

The cause common to all three is the alarm: the net that the status report
reads (``fifo_overflow``) must take a new driver, and in 2.0 it runs about
1,000 um on Metal4 and Metal5 from the synchronizer to the report register,
so its old wire cannot stay as it was.

.. list-table:: Masks changed against 2.0 (um2 of XOR, polygons)
   :header-rows: 1

   * - layer
     - attempt 1
     - attempt 2
     - release database
     - attempt 3 (not clean)
   * - Metal1
     - 7.4 (803)
     - 7.4 (804)
     - 7.2 (791)
     -
   * - Metal2
     - 1,995.6 (2,316)
     - 1,982.9 (2,319)
     - 1,910.1 (2,308)
     - 407
   * - Metal3
     - 1,922.6 (1,460)
     - 1,953.2 (1,452)
     - 1,939.5 (1,452)
     - 861
   * - Via3
     - 22.2 (617)
     - 22.0 (612)
     - 21.5 (597)
     - 0.25 (7)
   * - Metal4
     - 929.6 (377)
     - 910.7 (371)
     - 823.5 (362)
     - 35.3 (9)
   * - Via4
     - 5.6 (156)
     - 5.3 (148)
     - 5.3 (146)
     - 0.40 (11)
   * - Metal5
     - 507.3 (76)
     - 436.1 (72)
     - 436.6 (71)
     - 218.8 (5)
   * - TopVia1 to TopMetal2
     - 0
     - 0
     - 0
     - 0

So the masks of Via1, Via2, Via3, Via4 and Metal1 to Metal5 change, and
TopVia1, TopMetal1, TopVia2 and TopMetal2 stay. The sign-off configuration
holds the base layers and the top metals.

Sign-off of the release database
--------------------------------

``signoff run signoff/dsync_fifo_clear.toml`` on the release database
(SHA-1 33a099c9) passed every check of the layout, timing and decks, with
the frozen table held:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (261186cb)
     - release 2.1 (33a099c9)
   * - setup slack, func, slow
     - +0.059 ns
     - +0.056 ns
   * - setup slack, shift, slow
     - +16.588 ns
     - +16.585 ns
   * - hold slack, fast, both modes
     - +0.074 ns
     - +0.072 ns
   * - power on the workload
     - 12.94 mW
     - 12.96 mW
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 657
   * - wire length
     - 1,556,860 um
     - 1,559,787 um

Our own checks on the first database of this configuration (SHA-1
92d3975c, which differs from the release database only in one spare tie
cell's net) passed: the floorplan and scan check with the used spares on
chains 0, 3 and 5, the scan flush through every chain (chain 0 now 353
flip-flops), insertion 2.482 and 1.451 ns and spread 0.326 and 0.144 ns on
the two trees (func, slow), the skew schedule with every row within 100 ps
(largest -0.097 ns, at the fast corner), and 463 hold buffers (1.84%; the
hold repair's alone, 518 and 2.06% with the short-branch step's, hold-01). The
alarm's flip-flop arrives 0.100 ns after the core tree's mean, the others
within 0.037 ns of theirs. The first database also showed a netlist with
one spare tie cell removed (a tie net emptied and deleted), which the
release database keeps.

Not run here: the strict antenna deck of the closing notes, and a
comparison of attempt 3's figures with sign-off's own frozen check.
