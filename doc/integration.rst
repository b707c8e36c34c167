Integration notes
=================

Aizawl-DSYNC is one hard macro in the channel between the demapper (north)
and the line-interface block (south), with the chip clock arriving from the
west. It has its signal pins on the die edges on Metal2 and Metal3, its
supply pins on TopMetal1, and nothing on TopMetal2. Every figure below names
the run that made it.

Outline and pins
----------------

The die is 2,419.20 by 604.80 um with its origin at the lower-left corner,
and the core lies 17.76 um inside it at the sides and 18.90 um at the top and
bottom. The specification, section Floorplan, gives the SRAM rows, the two
channels and the region of each pin group. Within a group the pin placer
chooses the order, which the LEF gives. The positions below are pin centres.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - region
     - run-14
   * - ``dmp_*``, ``clk_line``, ``rst_line_n``
     - north
     - Metal2
     - over the input channel
     - x 1,303.20 to 1,322.40, 0.96 um pitch
   * - ``liu_*``
     - south
     - Metal2
     - under the output channel
     - x 1,463.52 to 1,476.00, 0.96 um pitch
   * - ``clk_core``
     - west
     - Metal3
     - middle of the band between the SRAM rows
     - y 301.14
   * - ``clk_scan``
     - west
     - Metal3
     - just below ``clk_core``
     - y 291.06
   * - ``rst_core_n``, ``test_mode``
     - west
     - Metal3
     - the band between the SRAM rows
     - y 196.14 and 197.82
   * - ``scan_out``, ``scan_in``, ``scan_en``
     - west
     - Metal3
     - the band between the SRAM rows
     - y 363.30 to 369.18 and 422.10 to 428.82, 0.84 um pitch

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south
across the core and carry the Metal1 rails and the SRAMs' Metal5 straps.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - width
     - pitch
     - run-14
   * - ``VDD``
     - TopMetal1
     - 2.2 um
     - 75.6 um
     - 31 straps, the first at x 68.06 to 70.26
   * - ``VSS``
     - TopMetal1
     - 2.2 um
     - 75.6 um
     - 32 straps, the first at x 30.26 to 32.46

The chip joins the straps from its own TopMetal2 straps, which cross the
block east to west, with TopVia2 onto the pin of the same net at every
crossing (a macro grid with ``add_pdn_connect`` alone). TopMetal2 over the
block belongs to the chip and may carry its supply straps and its signals.
The block has no shape on TopMetal2 or TopVia2. Its LEF obstructs each of
Metal1 to TopMetal1 over the whole die, 2,419.20 by 604.80 um, with one
rectangle a layer. The chip must not route on those layers over the block or
drop a via onto TopMetal1 anywhere but on a supply pin. The obstruction
covers the pins too, as it did in release 1.0, which LEF allows. Every
signal pin touches its die edge and is reached from outside the outline, and
every supply pin is reached from TopMetal2 above.

The specification gives the block 3% of 1.2 V (36 mV) of static IR drop on
each rail, counted from its TopMetal1 pins with the straps fed along their
length. The chip's own drop up to the pins adds to it, so the chip's grid
must hold its drop at the block's pins within the chip's budget less 36 mV.
Signoff-08 measured 0.682 mV (0.057%) on ``VDD`` and 0.764 mV (0.064%) on
``VSS`` on run-14, at 26.5 mW on the workload.

Clocks
------

``clk_core`` (115 MHz) and ``clk_line`` (19.44 MHz) are asynchronous to each
other, and the chip must not time paths between them. ``clk_scan`` (25 MHz)
replaces both when ``test_mode`` is 1. Each tree starts at a clock mux right
behind its pin, and the insertion delay of each functional clock must stay
within 2.7 ns.

The chip balances its clock at the block's pin against the neighbours'
port registers with the figures below, which ``make check-clocks-final``
measured on run-14 from the clock edge at the pin, with the SDC's driving
cell and the parasitics of each corner's own SPEF view. Arrivals are those
at every register and SRAM clock pin of each tree (3,415 on ``clk_core``,
350 on ``clk_line``), and the port budgets count from the mean. In shift,
``clk_scan`` drives both trees.

.. list-table::
   :header-rows: 1

   * - tree
     - mode
     - corner
     - earliest
     - latest
     - mean
     - spread
   * - ``clk_core``
     - func
     - slow
     - 2.008 ns
     - 2.347 ns
     - 2.173 ns
     - 0.339 ns
   * - ``clk_core``
     - func
     - fast
     - 0.842 ns
     - 0.974 ns
     - 0.903 ns
     - 0.133 ns
   * - ``clk_line``
     - func
     - slow
     - 1.241 ns
     - 1.381 ns
     - 1.318 ns
     - 0.141 ns
   * - ``clk_line``
     - func
     - fast
     - 0.517 ns
     - 0.575 ns
     - 0.552 ns
     - 0.058 ns
   * - ``clk_core``
     - shift
     - slow
     - 2.045 ns
     - 2.385 ns
     - 2.211 ns
     - 0.339 ns
   * - ``clk_core``
     - shift
     - fast
     - 0.858 ns
     - 0.991 ns
     - 0.919 ns
     - 0.133 ns
   * - ``clk_line``
     - shift
     - slow
     - 1.997 ns
     - 2.138 ns
     - 2.075 ns
     - 0.141 ns
   * - ``clk_line``
     - shift
     - fast
     - 0.848 ns
     - 0.906 ns
     - 0.883 ns
     - 0.058 ns

The Liberty views carry the earliest and latest arrival of each functional
clock as ``min_clock_tree_path`` and ``max_clock_tree_path`` on its pin,
without a driver ahead of the pin and with each corner's own parasitics. On
run-14 they read 1.878 to 2.211 ns for ``clk_core`` and 1.151 to 1.288 ns for
``clk_line`` at the slow corner, and 0.791 to 0.920 ns and 0.482 to 0.538 ns
at the fast corner, for a rising edge.

Port budgets
------------

Every port is driven by an ``sg13g2_buf_4`` and loaded with 20 fF in both
modes. The interface specification, section Timing at the ports, defines the
functional budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - late
     - early
     - counted from
   * - ``dmp_*``
     - func
     - ``clk_line``
     - valid 20.6 ns after the edge
     - held 2.0 ns after the edge
     - the clock edge at the pin
   * - ``liu_*``
     - func
     - ``clk_core``
     - output delay 3.9 ns
     - held 0.4 ns after the edge
     - the mean arrival at the block's registers
   * - ``scan_out[0]``, ``scan_out[1]`` to ``[7]``
     - func
     - ``clk_line``, ``clk_core``
     - output delay 3.9 ns
     - held 0.4 ns after the edge
     - the mean arrival of each tree
   * - ``rst_core_n``, ``rst_line_n``
     - func
     - none
     - 8.70 ns to every synchronizer
     - no hold
     -
   * - ``scan_in``
     - shift
     - ``clk_scan``
     - input delay 20.0 ns
     - held 2.0 ns
     - the mean arrival
   * - ``scan_out``
     - shift
     - ``clk_scan``
     - output delay 20.0 ns
     - held 0 ns
     - the mean arrival
   * - ``dmp_*``, ``liu_*``
     - shift
     - ``clk_scan``
     - as in func
     - as in func
     - the mean arrival

``test_mode`` and ``scan_en`` are static: 0 in func, where ``scan_in`` is
held at 0 too, and 1 in shift. The SDC views give the budgets against a
reference register nearest the mean at both corners, so they apply to the
block's netlist and parasitics. A chip that times the block by its Liberty
views reads the same budgets as setup and hold at the input pins and
clock-to-output at the output pins, from the clock at the pin.

Signoff-08 found every port within its budget on run-14, in both modes at
the slow, typical and fast corners. At the slow corner the port registers
lie within 0.073 ns of the mean arrival on ``clk_core``, 0.064 ns on
``clk_line`` and, in shift, 0.183 ns on ``clk_scan``. The smallest port
margin is the output hold of ``scan_out[6]`` in func at the fast corner
(+0.070 ns).

Reset
-----

Both resets are active low and pass the block's own synchronizers, so the
chip needs no synchronizer for them and may release them at any time.
``rst_core_n`` clears the core at once. Either reset clears the line side only
at ``clk_line`` edges, from the third, so ``clk_line`` must run while either is
low. Each must be held low for at least four
``clk_line`` cycles (206 ns) while both clocks run. After ``rst_core_n``
rises the block clears its SRAMs, and the demapper may rely on input being
accepted 5.0 us after the rise. ``liu_valid`` stays 0 through a core reset
and the clearing. A line reset alone keeps the configuration and the
tributaries' stores. The interface specification, section Resets, gives the
full behaviour.

Scan
----

Scan shift uses ``test_mode`` and ``scan_en`` at 1 with ``clk_scan``. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, so a bit shifted in
leaves after as many ``clk_scan`` cycles as the chain is long. No chain
crosses between the two trees. The SRAMs' built-in self-test inputs are
tied off inside the block.

The tester must hold both resets high (inactive) throughout scan shift. In
test mode the reset pins drive every register directly, so a pulse would
clear the chains while they shift. The shift constraints (``dsync_shift.sdc``)
assume this and hold both reset pins at 1 by case analysis. A reset pulse
during shift or capture is not supported.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - domain
     - length (scan flush of eco-02)
     - ``scan_in`` y (run-14)
     - ``scan_out`` y (run-14)
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk_line``
     - 350
     - 427.98
     - 369.18
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk_core``
     - 493
     - 427.14
     - 365.82
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk_core``
     - 484
     - 426.30
     - 364.14
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk_core``
     - 486
     - 425.46
     - 367.50
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk_core``
     - 484
     - 424.62
     - 368.34
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - ``clk_core``
     - 485
     - 423.78
     - 364.98
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk_core``
     - 484
     - 422.94
     - 363.30
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk_core``
     - 485
     - 422.10
     - 366.66

Release 1.1 added one register, the decoder's clear command, to chain 1,
after ``u_in_port.u_decoder.slot_byte[6]``, so that chain is one flop longer
than in 1.0 (492). The pin positions are those of 1.0.

Hand-off views
--------------

``make views`` writes the views below under ``build/views`` from the final
database. They are not kept in the repository. Another database, such as
that of an ECO, is named with ``VIEW_DB=PATH`` on make's command line, and
the GDS and netlist are then taken from beside it under the same name (for
``6_final.odb``, ``6_final.gds`` and ``6_final.v``).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``dsync.gds``
   * - abstract
     - ``dsync.lef``
   * - netlist
     - ``dsync.v``
   * - timing, mode func, by corner
     - ``dsync_slow.lib``, ``dsync_fast.lib``, ``dsync_typ.lib``
   * - timing, mode shift, by corner
     - ``dsync_shift_slow.lib``, ``dsync_shift_fast.lib``,
       ``dsync_shift_typ.lib``
   * - parasitics, by corner
     - ``dsync_slow.spef``, ``dsync_fast.spef``, ``dsync_typ.spef``
   * - constraints, by mode
     - ``dsync_func.sdc``, ``dsync_shift.sdc``

Each timing view is written in a session with only its own corner loaded,
because with several corners the model takes the slow corner's
clock-to-output for the fast view too, which would hide hold misses at the
chip. Both modes of a corner are timed on that corner's own SPEF view. On
run-14, ``liu_valid`` reads 3.899 ns after ``clk_core`` in the slow func view
and 1.557 ns in the fast one (at the smallest load). The views leave the
SDC's driving cell out, since the chip's own drivers replace it. They carry
neither the SDC's 5% derate nor its clock uncertainty, so the chip applies
its own to the block as to any cell. Note that the clock-to-output tables
count the SDC's 20 fF output load on top of the load that they are indexed
by, about 26 ps at the slow corner on ``scan_out[6]``.

The target fails where a fast figure is not below the slow one in either
mode, where a shift view lacks setup and hold at a ``scan_in`` pin or
clock-to-output at a ``scan_out`` pin, where the LEF leaves a layer of the
block open anywhere on the die, has a shape on TopMetal2, a supply pin off
TopMetal1 or a signal pin off its edge, and where a net lacks parasitics.
The layers of the block are every routing layer up to the highest one that
holds a pin, which is Metal1 to TopMetal1.

The parasitics of each corner come from the flow's extraction rules, scaled
by the spread of the kit's own minimum and maximum rule sets: resistance
+17% and capacitance +11% at the slow corner, -17% and -11% at the fast
corner, and the rules as they are at the typical corner.

Shift timing
~~~~~~~~~~~~

The shift views time the block as ``dsync_shift.sdc`` does: ``clk_scan``
drives both trees, and ``test_mode``, ``scan_en`` and both resets are held
at 1. ``clk_core`` and ``clk_line`` have no arcs there. Both modes name the
cell ``dsync``, so a chip analysis loads the views of one mode. Each chain
is timed at both ends against ``clk_scan`` at the pin, and the demapper and
line-interface buses are timed against it too. The figures below are from
the views of release 1.1 (eco-03; rise, smallest load for clock-to-output).

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - fast
   * - ``clk_scan`` insertion, earliest to latest
     - 1.828 to 2.219 ns
     - 0.778 to 0.925 ns
   * - ``scan_in[6]`` setup
     - -1.660 ns
     - -0.697 ns
   * - ``scan_in[6]`` hold
     - 1.748 ns
     - 0.728 ns
   * - ``scan_in[0]`` hold
     - 1.079 ns
     - 0.495 ns
   * - ``scan_out[6]`` clock-to-output
     - 3.412 ns
     - 1.406 ns
   * - ``scan_out[0]`` clock-to-output
     - 4.600 ns
     - 1.800 ns

The hold figures at ``scan_in`` are large because ``clk_scan`` reaches the
first register of a chain through the whole tree, while the data passes one
buffer. ``scan_out[0]`` is late because in shift ``clk_scan`` reaches the
``clk_line`` tree through its mux after the longer route from the west edge.

On the 1.0 database we checked the shift views against flat timing of the
netlist on the SPEF views, with the SDC's derate and uncertainty set aside
as in the views. The
hold at ``scan_in[6]`` (falling data) matched to the picosecond at both
corners (1.780 and 0.742 ns). The clock-to-output of ``scan_out[6]`` at the
view's smallest load was within 3 ps of the flat figure at the SDC's 20 fF
(3.406 against 3.409 ns at the slow corner, 1.404 against 1.405 ns at the
fast corner).

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is an ECO on the routed 1.0 database (``runs/eco-02-clear-alarms.rst``
and ``runs/eco-03-clear-alarms.rst``). Its ports, pin shapes, pin order and
outline are those of 1.0, which sign-off's frozen check holds, so the LEF's
pins and the chip's routing to them do not change. The clock tree is that
of 1.0 with two listed changes: one register joined a clock leaf, and one
buffer of the pad chain ahead of ``wptr_ram``'s clock pins became a delay
cell, which brings those pins from 91 ps before the core registers' mean
arrival (1.0) to 8 ps before it at the slow corner. The only functional
change at the ports is opcode 3 (interface specification, section Configuration
packets). Timing at the ports moves by a few picoseconds, because the
clock trunk was routed again from its guides and the new wires couple to
the tree's upper levels. The figures below are read from the func Liberty
views of each release (rise, smallest load for clock-to-output).

.. list-table::
   :header-rows: 1

   * - arc
     - slow, 1.0
     - slow, 1.1
     - fast, 1.0
     - fast, 1.1
   * - ``clk_core`` insertion, earliest to latest
     - 1.878 to 2.211 ns
     - 1.883 to 2.218 ns
     - 0.791 to 0.920 ns
     - 0.794 to 0.923 ns
   * - ``clk_line`` insertion, earliest to latest
     - 1.151 to 1.288 ns
     - 1.150 to 1.290 ns
     - 0.482 to 0.538 ns
     - 0.482 to 0.539 ns
   * - ``liu_valid`` clock-to-output
     - 3.899 ns
     - 3.904 ns
     - 1.557 ns
     - 1.560 ns
   * - ``dmp_data[0]`` setup, hold
     - -0.347, 0.427 ns
     - -0.346, 0.426 ns
     - -0.186, 0.217 ns
     - -0.186, 0.216 ns

The views themselves changed as follows.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.0
     - release 1.1
   * - ``dsync.lef``
     - obstructions from x 0 to 2,401.44 um, the 17.76 um strip at the
       east edge open
     - obstructions over the whole die on Metal1 to TopMetal1, pins as
       before
   * - Liberty, mode shift
     - none (netlist, SPEF and ``dsync_shift.sdc`` only)
     - ``dsync_shift_CORNER.lib`` at every corner
   * - source database
     - the final database only
     - the final database, or another named with ``VIEW_DB``

The func Liberty views, and the SPEF, SDC, GDS and netlist views, are
unchanged for the same database.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is implemented afresh from synthesis, with the power patch on
top of 1.1's function (``runs/power-02-release-2.0.rst``, attempt 5). The
ports, pin shapes, pin order and outline are those of 1.1: every pin is
placed from 1.1's final database, and sign-off's frozen check holds the
four against it, so the LEF's pins and the chip's routing to them do not
change. The function at the ports is that of 1.1. Everything inside is new:
the placement, the clock tree (with 32 more clock gates), the grid's
connections to the cells, and 20 spare islands.

Power on the workload at the typical corner, by sign-off's groups:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (signoff-12)
     - release 2.0 (database 261186cb)
   * - clock tree
     - 6.97 mW
     - 3.57 mW
   * - registers
     - 8.18 mW
     - 2.74 mW
   * - logic
     - 1.61 mW
     - 1.47 mW
   * - SRAMs, sign-off's figure
     - 9.85 mW
     - 5.16 mW
   * - total
     - 26.61 mW
     - 12.94 mW
   * - SRAMs counted per access (``make power-count``)
     - 13.30 mW
     - 10.37 mW

The port timing moves, because the output and input registers sit on a new
tree. The figures are read from the func Liberty views of each release
(the later of rise and fall at the smallest load for clock-to-output).

.. list-table::
   :header-rows: 1

   * - arc
     - slow, 1.1
     - slow, 2.0
     - fast, 1.1
     - fast, 2.0
   * - ``clk_core`` latest insertion
     - 2.238 ns
     - 2.338 ns
     - 0.937 ns
     - 0.941 ns
   * - ``clk_line`` latest insertion
     - 1.309 ns
     - 1.355 ns
     - 0.542 ns
     - 0.567 ns
   * - ``liu_valid`` clock-to-output
     - 3.904 ns
     - 4.164 ns
     - 1.560 ns
     - 1.714 ns

The slowest output (``liu_bits[0]``, 4.218 ns at the slow corner) still
leaves the 3.9 ns output delay of the specification with 0.58 ns in hand at
8.7 ns. Each spare island holds two two-input NAND and two NOR gates, two
inverters, a 2:1 multiplexer, a scan flip-flop and its own tie cells, with
inputs tied and outputs open (specification, section Floorplan). Their
positions, from the final database, are listed in ``runs/spare_cells.rst``
(generated by ``scripts/spare_table.tcl``).

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 makes every applied clear alarms packet clear the FIFO
overflow alarm too (interface specification, section FIFO overflow alarm).
In 2.0 only a reset cleared it. The alarm is now set at the third core edge
after the line side's flag rises, one edge later than in 2.0.

It is a metal-only change of 2.0's final database
(``runs/eco-04-fifo-clear.rst``). The cells, their places, the fill, the
pins, the pin order and the outline are those of 2.0, and sign-off's frozen
check holds them, so the chip keeps 2.0's base layers and the LEF's pins.
Five spare flip-flops and 13 spare gates of islands ``spare_09`` and
``spare_15`` to ``spare_18`` are connected (``runs/spare_cells.rst``).

The masks of Metal1 to Metal5 and Via1 to Via4 change; TopMetal1,
TopMetal2 and their vias do not. The plan was to change Metal1 to Metal3
and their vias only, but the net that the status report reads takes a new
driver and ran on Metal4 and Metal5 in 2.0, and the detailed router rewrites
several hundred neighbouring nets where it repairs the released wires that
it reads back.

Two free-running line leaves and two core leaves carry one or two more
sinks, so the port timing moves by a few picoseconds. The largest change
in the func Liberty views is the setup of ``dmp_valid`` against
``clk_line`` at the slow corner, 0.138 ns in 2.0 and 0.075 ns in 2.1 (fall).
Power on the workload is 12.96 mW against 12.94 mW.

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 has the function, RTL, ports, pins, pin order and outline of
2.1, and every cell of 2.1 in its place. It adds 610 antenna
diodes (``sg13g2_antennanp``) beside the SRAM inputs that logic drives and
beside the gates that the SRAM outputs drive (specification, section
Antenna diodes at the SRAMs), and one buffer for the slew that two of
those diodes cost, and routes the nets that change again. The layouts of
2.0 and 2.1 break the kit's antenna rule at six points behind SRAM inputs,
which a chip taking either of them would carry; 2.2 has no such fault by
the stricter antenna check (``runs/antenna-01-sram-diodes.rst``).

The diodes are new cells in the rows, so every mask of the block from the
base layers to Metal5 changes; TopMetal1, TopMetal2 and their vias do not.
The diodes have no logic function and are not in the netlist view, which
is 2.1's with the buffer added. The
clock net of ``nco_freq`` and ``nco_state`` gains four diodes and a new
route, which moves their clock arrival later by 59 and 78 ps at the slow
corner, closer to the core mean (``runs/skew_schedule.rst``). The port
timing moves by a few tens of picoseconds: the largest change in the func Liberty views is the setup of
``dmp_tag[3]`` against ``clk_line`` at the slow corner, 0.360 ns in 2.1 and
0.294 ns in 2.2 (rise), and the next is ``dmp_tag[6]``, 0.466 and 0.516 ns;
at the fast corner no figure moves by more than 19 ps (views of both
releases built in ``runs/antenna-01-sram-diodes.rst``).

Second chip: release 3.0
------------------------

A second chip also demaps one STM-1, and it has room for the block only in
a slot of about 2:1, with the demapper to the west, the line-interface block
to the east and the chip's clock and test spine along the south side.
Release 3.0 is the block for that chip. Its function is that of release
2.1, unchanged: the RTL is 1.0's with the patches of 1.1, 2.0 and 2.1
applied, and the interface specification, the resets, the port budgets and
the scan modes above hold as they are. What differs is the layout, which is
built afresh from synthesis, so everything below comes from the
derivative's own database. Release 3.0 is not signed off yet, so its
timing and power figures are not given here; the run records give those of
its first final database (``runs/route-03-outline-2to1.rst``).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,680.48 by 854.28 um (aspect 1.967), with its origin at the
lower-left corner and the core 17.76 um inside it at the sides and 18.90 um
at the top and bottom, as in the first chip. The pins are grouped by edge
after the data flow, which now runs west to east. Each region ends 20 um
(twice the SRAM keep-out) short of the SRAM or core edge that bounds it, and
within a region the pin placer chooses the order and positions, which the
LEF gives.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - region
   * - ``dmp_*``, ``clk_line``, ``rst_line_n``
     - west
     - Metal3
     - y 175.87 to 595.61, between the NCO pair and the banks, with
       ``clk_line`` at the middle
   * - ``liu_*``
     - east
     - Metal3
     - y 38.90 to 265.87, under ``loop_ram``
   * - ``clk_core``
     - south
     - Metal2
     - middle of the south region
   * - ``clk_scan``
     - south
     - Metal2
     - just west of ``clk_core``
   * - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in*``,
       ``scan_out*``
     - south
     - Metal2
     - x 1,463.42 to 1,642.72, east of the NCO pair

Layers and power
~~~~~~~~~~~~~~~~

The base layers are new. The cells and their places differ from those of
releases 2.0 and 2.1, so every mask of the block is new, and a later
metal-only change of 3.0 starts from 3.0's own base layers. The layer use
is that of the first chip: signals on Metal1 to Metal5, the grid on Metal5
over the SRAMs and on TopMetal1, and TopMetal2 left to the chip. The supply
pins are the TopMetal1 straps, which run north to south at a pitch of
75.6 um (22 of each net), and the chip joins them from its own TopMetal2
straps with TopVia2 at every crossing, as described under Power. The LEF
obstructs Metal1 to TopMetal1 over the whole die, as for the first chip.

The block keeps 3% of 1.2 V (36 mV) of static IR drop on each rail from its
TopMetal1 pins, so the chip's budget at the pins is the same as for the
first chip.

Clocks and timing
~~~~~~~~~~~~~~~~~

``clk_core`` now enters on the south edge, and its tree is built for this
outline. The line tree starts at the clock mux right behind ``clk_line`` on
the west edge. The clock limits of the first chip apply unchanged; the
insertion figures that the chip balances against come with the release.

Chain ``i`` still runs from ``scan_in[i]`` to ``scan_out[i]``, with chain 0
on ``clk_line`` and the others on ``clk_core``. The chains are stitched by
location in the new placement, so their lengths differ from the first
chip's.

The hand-off views are those listed under Hand-off views, written from the
derivative's final database with ``VIEW_DB`` naming it, together with the
skew-schedule and hold-buffer tables of release 3.0.

Estimates
---------

These figures rest on a typical-only or abstract model, or on an estimate:

- Power and IR drop are computed at the typical corner only.
- The SRAMs are seen through the kit's LEF and Liberty abstracts. Their fast
  view is at -55 C, against -40 C for the cells.
- Corner parasitics scale nominal extraction, as described above.
- The Liberty views leave out every path inside the block. Any flat check
  needs the netlist, the SPEF and the SDC view of its mode.
