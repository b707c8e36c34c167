place-04: placed timing after the RTL's long paths were cut
===========================================================

place-02 and place-03 missed setup at the slow corner by about 4 ns, and
every worst path was a matter for the RTL. This run places the RTL at commit
4285aea with the flow unchanged (``make FLOW_BUILD=build/rtl-t/flow_final
place place-report``, NUM_CORES 4).

.. image:: place-04.png
   :width: 100%

Cause and fix
-------------

Five groups of paths did too much in one cycle after a register or an SRAM
read. We changed the RTL, one commit per group, and checked that the
testbench still passed after each:

* The store-write hold compared the calendar's freshly computed bank
  addresses with the writer's pending write in the cycle that drives the
  banks' write enables. The hold is now decided a cycle early from
  registers, by the tributary and slot that the calendar reads (89c5fa4,
  c7a41c1).
* The loop filter read the gains of its slot from the 128-slot table and
  added them in one cycle. The calendar now gathers each slot's settings
  two cycles ahead, in groups of 16, and the visit record carries the gains
  (3619759, b83b669).
* The ``nco_freq`` write and its bypass copy now leave the loop filter from
  flops (cc296ab).
* The decoder judges a packet from results registered at bytes 1 and 2
  (bb37e44).
* The bit selection is decoded at V3, so V4 is an AND-OR (ef1ba14), and the
  writer's type lookup is split over two registered levels (d8e79c6).

Figures
-------

Mode func, ideal clocks, after ``repair_design`` in the report session and
before ``repair_timing``:

.. code-block:: text

   Slack over both corners
   worst slack max 0.436
   tns max 0.000
   worst slack min -0.472
   tns min -23.241

.. list-table::
   :header-rows: 1

   * - figure
     - place-03
     - place-04
   * - cells after synthesis (ABC buffers removed)
     - 13,653
     - 13,969
   * - flip-flops
     - 3,330
     - 3,750
   * - worst setup slack, slow
     - -4.240 ns
     - +0.436 ns
   * - total negative setup slack
     - -86.51 ns
     - 0
   * - worst hold slack
     - -0.450 ns
     - -0.472 ns

The worst setup path is now the calendar's update into ``nco_state`` B_DIN.
Hold is worst at ``loop_ram`` A_DIN, which the SRAM asks to hold for about
1 ns, and is left to hold repair after the clock tree.

Not checked
-----------

No clock tree, routing or repair_timing in this run. Placement moved single
paths by up to 3 ns between runs of nearly the same RTL, because size-1
drivers still drive long wires here.

Slots per round
---------------

The statement of work sets ``SLOTS`` between 96 and 128 to come nearest
31,000 cells as placed. The first synthesis (place-02) gave 13,470 cells at
128 slots, and fewer slots only remove table entries and flags, so 128 is
the nearest and stays. With the clock tree and repair the placed design
holds about 20,000 cells (cts-04).
