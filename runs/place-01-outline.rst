place-01: outline too narrow for the SRAM rows
==============================================

The first floorplan of the real RTL (commit 00db412, the two kit-cell
wrappers with their instance renamed from ``cell``, which the RTL later did
itself) stopped in the SRAM placement:

.. code-block:: text

   North row needs 2633 um: es_bank0 moves to the south row
   [ERROR FLW-0904] south row overlaps: the outline is too narrow for the SRAMs

The netlist is far smaller than the plan's estimate: 13,470 standard cells
and 269,000 um2 without the ABC buffers, against 31,000 cells and 590,000
um2. At 52% starting utilization the 4:1 outline came out at about 2,410 by
602 um. The four banks, ``nco_freq``, three gaps and the input channel need
2,603 um of core width in the north row. Moving ``es_bank0`` south, as the
plan allows for a narrow outline, does not help: the south row then needs
``nco_state``, ``es_bank0``, ``wptr_ram``, the output channel and
``loop_ram``, about 2,550 um, and the output channel no longer sits under
the input channel.

Fix
---

The outline is now the larger of two dies of 4:1 aspect: the one that the
starting utilization asks for, and the narrowest one that holds the SRAM
rows (``flow/outline.tcl``). All four banks stay in the north row. The
starting utilization is then below 52%, which the specification allows as
an upper bound, and the floorplan check accepts a figure under 50.5% only
when the core is no wider than the north row plus its rounding. We also cut
the gap between neighbouring SRAMs from 40 to 30 um, which leaves a 10 um
strip under a soft blockage between the keep-outs.

A second fault showed on the same run: the keep-outs had been drawn as hard
blockages over each whole SRAM, so the macro placer counted the SRAM area
twice and refused to run (``MPL-0065 The movable cells do not fit in the
macro placement area``). They are now rings around each SRAM.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after (place-02)
   * - die
     - 2,410 x 602 um (at 52%)
     - 2,661.12 x 665.28 um
   * - core
     - about 2,375 x 565 um
     - 2,625.60 x 627.48 um
   * - starting utilization
     - 52%
     - 35.3%
   * - SRAM rows
     - do not fit
     - north row 2,603.27 um, south row 2,097.26 um

Not checked
-----------

The figures of the failed run are taken from the derivation that the
outline script prints, rerun on commit 5468575; that netlist differs from
the failed one by under 0.2% of area.
