place-02: first placement of the real RTL
=========================================

Synthesis, floorplan and global placement of the RTL at commit 5468575, with
the flow at commit b0cc4d9. Commands, from the repository root, with
``RTL_FILES`` pointing at that commit's ``rtl/*.sv``::

   make place
   make place-report
   make place-congestion
   make check-floorplan

.. image:: place-02.png
   :width: 100%

The SRAMs are grey, the standard cells blue, the keep-out rings and soft
blockages orange, the TopMetal1 straps red and the Metal5 straps over the
SRAMs green. The north edge holds ``nco_freq`` and the four banks with the
input channel between ``es_bank1`` and ``es_bank2``, the south edge
``nco_state``, ``wptr_ram`` and ``loop_ram`` with the output channel under
the input channel.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis, ABC buffers removed
     - 13,470 (3,645 flip-flops, 144 clock gates), 268,983 um2
   * - scan flip-flops in place of plain ones
     - +52,908 um2
   * - tie cells, one for each constant SRAM pin
     - +12,679 um2
   * - starting cell area
     - 334,570 um2
   * - cells at global placement (port and scan buffers included)
     - 15,270, 335,071 um2
   * - SRAMs
     - 697,161 um2
   * - die, core
     - 2,661.12 x 665.28 um, 2,625.60 x 627.48 um
   * - starting utilization, ours and the tools'
     - 35.3%, 62.7%

The outline is set by the SRAM rows, not by area (see place-01).

Timing
------

Mode func, read from ``constraints/func.sdc``, ideal clocks, placement
parasitics. The placed database has no repair yet, so the report session
runs ``repair_design`` first (2,738 buffers on 390 nets) and keeps nothing.
No ``repair_timing`` has run.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - worst setup slack
     - -3.923 ns
     - +3.428 ns
   * - total negative setup slack
     - -71.19 ns
     - 0
   * - worst hold slack
     - -0.551 ns
     - -0.247 ns
   * - after global route (slow)
     - -4.372 ns, TNS -75.30 ns
     -

The worst setup endpoints, slow corner:

.. code-block:: text

   es_bank2.macro/A_MEN                       7.871   11.794   -3.923 (VIOLATED)
   es_bank0.macro/A_MEN                       7.887   11.349   -3.462 (VIOLATED)
   u_loop_filter.summed_kp[2]/D               7.837   11.154   -3.317 (VIOLATED)
   es_bank1.macro/A_MEN                       7.691   10.765   -3.074 (VIOLATED)
   u_es_writer.store_pending/D                8.107   11.017   -2.910 (VIOLATED)
   u_loop_filter.summed_leak_rate[3]/D        7.955   10.786   -2.831 (VIOLATED)
   u_in_port.u_decoder.config_error/D         7.759   10.082   -2.323 (VIOLATED)
   u_out_calendar.liu_bits[1]/D               7.886    9.300   -1.414 (VIOLATED)
   u_in_port.u_decoder.command_slot[6]/D      8.069    9.084   -1.015 (VIOLATED)
   u_out_calendar.freq_bypass_data[0]/D       8.088    8.578   -0.489 (VIOLATED)
   nco_state.macro/B_DIN[9]                   9.247    9.386   -0.139 (VIOLATED)

They fall into five groups, each a matter for the RTL:

* ``u_out_calendar.capture_read_pointer`` to the banks' ``A_MEN`` and
  ``A_WEN``, to ``u_es_writer.store_pending`` and to ``nco_state``
  ``B_DIN``: about 20 gates from the V1 capture through the new read
  pointer and the published bank addresses to the writer's hold of a
  colliding write, and on to the SRAM pins in the same cycle.
* ``u_loop_filter.stage_entry`` to ``summed_kp``, ``summed_ki`` and
  ``summed_leak_rate``: the entry fans out to the 128-slot configuration
  table and its gains are read and summed in one cycle.
* ``u_in_port.u_decoder.slot_byte`` to ``config_error`` and
  ``command_slot``: the decoder's checks run 24 gates deep behind a
  fan-out tree.
* ``u_out_calendar.store_offset`` to ``liu_bits``: the bit selection.
* ``u_loop_filter.stage_valid`` to ``u_out_calendar.freq_bypass_data``: the
  ``nco_freq`` bypass crosses from the loop filter to the calendar through
  three wire buffers.

Many stages are size-1 cells driving long wires (1.2 to 1.6 ns each), which
timing repair will improve, but the first two groups are beyond what sizing
recovers. Hold misses at the slow corner are on SRAM data inputs
(``loop_ram.macro/A_DIN[41]``, the macro asks for about 1 ns of hold) and at
the fast corner on ``liu_bits[1]``; hold repair comes after the tree.

Congestion
----------

Global route after ``repair_design`` and legalization in the same session,
with the flow's layer adjustment of 0.3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          189416         61973           32.72%             0 /  0 /  0
   Metal3          226654         80914           35.70%             0 /  0 /  0
   Metal4          191663          6866            3.58%             0 /  0 /  0
   Metal5          234268         23669           10.10%             0 /  0 /  0

No overflow anywhere, the west band between ``nco_freq`` and ``nco_state``
included. Legalization moved cells 4.8 um on average and 110.8 um at most.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on this database: 4.0000:1 die,
starting utilization 35.3% with the width set by the SRAM rows, every SRAM's
pins towards the middle, 353.5 um of clear height at the west end (101.8 um
needed for 206 nets), no row inside a keep-out, every pin on its edge, supply
pins on TopMetal1 only, 3,645 scan flip-flops on eight chains (349 on chain
0 in ``clk_line``, 469 to 477 on each core chain).

To see it fail once, we turned ``nco_state`` to R0 in a copy of the
database (``setPlacementStatus PLACED``, ``setOrient R0``, ``write_db``) and
ran ``make check-floorplan CHECK_DB=<copy>``. It exits 1:

.. code-block:: text

   FAIL  nco_state R0: 372 of 372 signal pins are off its north edge
   FAIL  nco_state is not flush in the south-west corner
   FAIL  36 rows reach into SRAM keep-outs
   check_floorplan: 3 failures

Early sign-off
--------------

``signoff run signoff/dsync.toml --early`` on this database passes lock,
constrained and exceptions and fails sdc: the limits give no budget for the
scan ports in either mode, nor for ``dmp_*`` and ``liu_*`` in shift, so
every delay on them counts as unbacked. With ``[[timing.port]]`` entries
for those ports in the sign-off configuration (tried in a copy only), the
early run gives SIGNOFF PARTIAL with sdc passing.

Not checked
-----------

No clock tree, no timing repair, no detailed routing, no DRC. The timing
above is before ``repair_timing`` and with ideal clocks. The scan chains
were traced by the floorplan check but not simulated.
