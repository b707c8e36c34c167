signoff-04: SRAM outputs buffered, one slow net left
====================================================

``make signoff`` at commit 1807429 (RTL at commit d8e79c6, run-11) buffered
12 SRAM outputs at their macros:

.. code-block:: text

   SRAM outputs: 12 nets with a load beyond 150 um buffered at the macro

Sign-off no longer found an SRAM output over its load limit, and said so
of the two pending rows that had listed it:

.. code-block:: text

   fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row dsync:electrical:capacitance/func/slow_1p08V_125C: remove the row
   fail slew/func/slow_1p08V_125C: 9 pins over; worst _17144_/B2 2.708 ns (at most 2.507), _17152_/B2 2.708 ns (at most 2.507)
   SIGNOFF FAIL dsync (not signed off): 29 passed; failed: electrical

The slow net is driven by ``_14731_``, a ``sg13g2_nor2_1`` with nine
loads. The flow's own extraction reads 2.45 ns on it, and global route,
where repair last ran, had estimated less than 80% of the 2.51 ns limit.
Estimates before detailed routing have run 25 to 35% under the extracted
figures on such nets.

Fix (commit ff7002a): repair keeps two fifths of the slew limit in hand
(``SLEW_MARGIN`` 40). signoff-05 judges it.

.. list-table:: sign-off figures
   :header-rows: 1

   * -
     - signoff-02
     - signoff-04
   * - setup slack (func, slow)
     - +0.858 ns
     - +0.881 ns
   * - hold slack (func, fast)
     - +0.006 ns
     - +0.010 ns
   * - clock latency, skew, clock-pin slew
     - 2.276 ns, 0.371 ns, 72.7 ps
     - 2.278 ns, 0.368 ns, 72.6 ps
   * - standard-cell area
     - 408,646 um2
     - 408,806 um2
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
