RTL freeze
==========

The RTL is frozen at commit d8e79c6, the last commit that changes ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a
failing test, and is made as a patch under ``eco/`` that ``make`` applies to
a copy, so that the frozen design still rebuilds.

What the freeze rests on
------------------------

The first whole sign-off run on this RTL (``signoff run
signoff/dsync.toml``, routed database of 02:01 on 24 December, folder
``build/signoff/lead-full``) passed every functional and logic check:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure    6 of 6 items passed
   FAIL  crossings    7 of 8 items passed

The crossings miss was a listing and not a design fault: synthesis keeps one
register for the top bit of each FIFO pointer's binary and Gray counts, and
that register was not named among the Gray crossings (fixed in 6c011a2).
What the same run found in timing and electrical checks belongs to the
layout: chains of ``sg13g2_buf_1`` fan-out buffers with slews near 1 ns on
the worst setup path (``u_in_port.u_pop.word[0]`` into the decoder, -0.446
ns), and hold short by up to 52 ps.

Outline at the specification's utilization
------------------------------------------

The trial netlist gives 335,397 um2 of standard cells after scan
replacement. At 52% starting utilization the core would be

.. code-block:: text

   core at 52%           1342156 um2 = 335397 / 0.52 + 697161
   die at that area    2411.11 x 602.78 um

That die is too narrow for the north SRAM row, which needs 2,603.27 um of
core width, so the die is 2,661.12 x 665.28 um (core 2,625.60 x 627.48 um)
and the starting utilization is 35.3%. This stays listed as a miss in
``signoff/pending``.
