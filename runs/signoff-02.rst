signoff-02: timing closed, one SRAM output over its load limit
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 6a6b1b3 (RTL at commit
d8e79c6) rebuilt the whole flow without ``sg13g2_buf_1``, with 20% slew and
capacitance margins in repair and 100 ps hold margins (run-10). Our own
checks passed again, and the command's run gave

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 153 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst nco_freq.macro/A_DOUT[2] 66.92 fF (at most 64)
   PASS  slack        39 of 39 items passed, 153 s
   SIGNOFF FAIL dsync (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - signoff-01 (run-09)
     - signoff-02 (run-10)
   * - setup slack, func slow
     - -0.327 ns
     - +0.858 ns
   * - hold slack, func fast
     - -0.007 ns (output hold -0.054 ns)
     - +0.006 ns
   * - hold slack, shift fast
     - -0.007 ns
     - +0.035 ns
   * - slew and capacitance misses
     - 24 and 5 pins
     - 0 and 1 pin
   * - clock latency, clock skew (sign-off's figures)
     -
     - 2.276 ns, 0.371 ns
   * - standard-cell area
     - 398,830 um2
     - 408,646 um2
   * - hold buffers (ours)
     - 371, 1.52%
     - 457, 1.83%
   * - IR drop
     -
     - 0.058% (0.70 mV)
   * - power on the workload
     - 25.5 mW
     - 25.8 mW

The remaining pin is ``nco_freq``'s read data bit 2, which runs about 250
um from the macro's pin edge to the calendar's bypass mux. The flow's
estimate kept it under the 20% margin, and sign-off's maximum-RC extraction
read 67 fF. Fix (commit 873e6df): the flow's constraints alone hold every
SRAM output to 40 fF, so that repair buffers such nets. signoff-03 judges
it.

Fast-corner hold is only 6 ps positive in func, so a margin larger than
100 ps may be needed if later changes cost hold.
