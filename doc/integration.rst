Integration notes
=================

Aizawl-DSYNC is placed in the channel between the demapper (north) and the
line-interface block (south), with the chip clock arriving from the west. It
is one hard macro with its supply pins on TopMetal1 and signal pins on the
die edges. TopMetal2 over the block belongs to the chip.

Hand-off views
--------------

``make views`` writes the views below under ``build/views``. They are built
from the committed sources and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``dsync.gds``
   * - abstract
     - ``dsync.lef``
   * - timing, per corner
     - ``dsync_slow.lib``, ``dsync_fast.lib``, ``dsync_typ.lib``
   * - netlist
     - ``dsync.v``
   * - parasitics, from the flow's extraction
     - ``dsync.spef``
   * - constraints
     - ``dsync_func.sdc``, ``dsync_shift.sdc``

Clocks
------

``clk_core`` (115 MHz) and ``clk_line`` (19.44 MHz) are asynchronous to each
other, and the chip must not time paths between them. ``clk_scan`` replaces
both when ``test_mode`` is 1. The block's own trees start at the clock muxes
behind the pins. The insertion delay of each functional clock is at most
2.7 ns, which the chip's tree must allow for at the neighbours' port
registers.

Pins
----

``dmp_*``, ``clk_line`` and ``rst_line_n`` are on the north edge, ``liu_*``
on the south edge, and ``clk_core``, ``rst_core_n``, ``clk_scan``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` on the west edge.
The timing at the ports is given in the interface specification, section
Timing at the ports.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are held at 0. Scan
shift uses ``test_mode`` 1 and ``scan_en`` 1 with ``clk_scan``. Chain 0 holds
the ``clk_line`` domain, chains 1 to 7 the ``clk_core`` domain. The SRAMs'
built-in self-test inputs are tied off inside the block.

Reset
-----

Each reset must be held low for at least four ``clk_line`` cycles while both
clocks run. After ``rst_core_n`` rises the block initializes its memories and
accepts input within 4.7 us. The interface specification, section Resets,
gives the full behaviour.
