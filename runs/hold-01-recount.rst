hold-01: the hold-buffer area of 2.0 and 2.1 counted again
==========================================================

Until commit 50dcb16, ``scripts/hold_buffers.tcl`` counted as hold buffers
only the cells of the resizer's hold repair, which it names ``hold`` and a
number. The power flow of 2.0 runs a step before that repair
(``flow/power/branch_hold.tcl``) that puts ``sg13g2_dlygate4sd3_1`` delay
cells, named ``branch_hold_`` and a number, on the short branches of
endpoints that miss hold with less than 3.5 ns of setup slack, and takes
them to zero hold slack. The script counted those cells in the
standard-cell area but not as hold buffers, so the tables of 2.0 and 2.1
(signoff-15 and signoff-16, 463 buffers, 1.84%) left them out. The tables
of 1.0 and 1.1 were right, since their flow has no such step. The
``outline_2to1`` variant runs the step too; it has no final database on
this machine, so it was not counted.

Commit 50dcb16 counts the cells of both steps and fails on any kit delay
cell outside the spare islands whose name belongs to no listed step.

Databases
---------

The four released databases were built again from scratch at commit
a3c755c (``make power`` then ``make fifo-clear``, 8 threads, on an empty
``build/``; the commits since then change no file that the flow reads), and
each came out byte for byte as released:

=======  ==========  =========================
release  SHA-1       built by
=======  ==========  =========================
1.0      856b132c    ``make power`` (first)
1.1      ef0d94fb    ``make power`` (second)
2.0      261186cb    ``make power``
2.1      33a099c9    ``make fifo-clear``
=======  ==========  =========================

The script of 50dcb16 then ran on each: for 2.0 and 2.1 through the make
target ``hold-buffers`` in each release's variant, as ``make signoff``
runs it (2.1's table is ``runs/hold_buffers.rst``), and for 1.0 and 1.1
with ``openroad -exit -no_init scripts/hold_buffers.tcl``.

.. code-block:: text

   2.0   short-branch hold step, sg13g2_dlygate4sd3_1            55
         hold repair, sg13g2_dlygate4sd3_1                      463
         func and shift   355  before SRAM input, clock-gate enable, output port, register data input, register scan input
         func              18  before register data input
         shift            145  before register scan input
   ok    518 hold buffers, 8459 um2, 2.06% of 411069 um2 of standard cells (budget 8%)

   2.1   (the same cells, and 18 used spares, 457 um2, in the standard-cell area)
   ok    518 hold buffers, 8459 um2, 2.06% of 411526 um2 of standard cells (budget 8%)

   1.0   ok    434 hold buffers, 7087 um2, 1.71% of 414449 um2 of standard cells (budget 8%)
   1.1   ok    434 hold buffers, 7087 um2, 1.69% of 418687 um2 of standard cells (budget 8%)

==========  ==============================  ==============================
release     before (hold repair only)       counted again
==========  ==============================  ==============================
1.0         434, 1.71%                      434, 1.71%
1.1         434, 1.69%                      434, 1.69%
2.0         463, 1.84%                      518 (463 + 55), 2.06%
2.1         463, 1.84%                      518 (463 + 55), 2.06%
==========  ==============================  ==============================

Every share is under the 8% budget. In 1.1 the one delay cell that is not
a hold buffer, the leaf pad ``clock_pad_2_1316890`` of ``wptr_ram``'s clock
made a delay cell by its ECO, is taken as the clock tree's and passes.

The check seen to fail
----------------------

2.0's final database with the 55 ``branch_hold_*`` cells renamed
``late_delay_0`` to ``late_delay_54`` (an ``openroad`` script that renames
and writes a copy outside the repository):

.. code-block:: text

   FAIL  55 delay cells outside the spare islands with the name of no listed step:
         late_delay_0 (sg13g2_dlygate4sd3_1)
         ...

with exit status 1.

Sign-off of 2.1 again
---------------------

The reason text of the reset crossing changed in every sign-off
configuration at a829261. The sign-off command's whole run of
``dsync_fifo_clear`` on the rebuilt 2.1 database (signoff-17, at
7616441, 8 threads, without ``--record``) gave ``SIGNOFF PASS
dsync_fifo_clear: 31 passed; not applicable: rebuilt, levels, faults``,
with setup +0.056 ns, hold +0.072 ns and 12.96 mW as released. The
configurations of 1.0, 1.1, 2.0 and 3.0 were not run again.
