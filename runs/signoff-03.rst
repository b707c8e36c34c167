signoff-03: a pin limit in the SDC that repair ignored
======================================================

``make signoff`` at commit 873e6df (RTL at commit d8e79c6) held every SRAM
output to 40 fF in the flow's constraints:

.. code-block:: text

   set_max_capacitance 0.040 [get_pins -of_objects [get_cells *.macro] -filter "direction == output"]

The result was the same layout as signoff-02 on the pin that mattered:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst nco_freq.macro/A_DOUT[2] 66.92 fF (at most 64)
   SIGNOFF OPEN dsync (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

Placement estimated the net at 49 fF, above the new limit, yet
``report_check_types -max_capacitance -violators`` listed nothing in a
session with the same constraints: OpenSTA does not hold a macro's output
pin to a tighter limit set on the pin, so repair never saw the net. The
flow's own extraction reads 60 fF on it. The net runs 270 um from the pin
edge of ``nco_freq`` to the calendar's bypass mux at (268, 436) um.

Fix (commit 1807429): the constraint is gone, and ``flow/sram_outputs.tcl``
puts a ``sg13g2_buf_4`` 25 um from the pin of every SRAM output whose
farthest load lies beyond 150 um, after the tree and ahead of timing
repair. On the database of this run that is 12 of the 352 outputs, and
placement then estimates 8 fF on ``freq_read_data[2]``. signoff-04 judges
it. The record check passed against the figures of signoff-02.
