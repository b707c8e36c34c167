power-02: release 2.0, the power patch and its layouts
======================================================

Release 2.0 is built afresh in the flow variant ``power`` from the patched
copy (the two patches of 1.1 and ``eco/power_rtl.patch``). This record
covers the starting area, the saving of each measure in both counts, and
the layouts that decided something. Sign-off figures come from runs of the
sign-off command on copies of each database, outside ``make signoff``.

Starting area
-------------

The floorplan check read the placed database of each netlist with the power
variant's floorplan (the outline and rows of 1.1). The ceiling is the
standard-cell area that keeps the starting utilization at 52% of the core
less the SRAMs, (1,351,547 - 697,161) x 0.52 = 340,281 um2.

===========================================  ===========  ===========  ===========
netlist                                      cell area    utilization  under the
                                             (um2)                     ceiling (um2)
===========================================  ===========  ===========  ===========
1.0 (place-05)                               335,397      51.3%        4,884
1.1 function, never measured before          337,722      51.6%        2,559
2.0 (1.1 and the power patch)                335,967      51.3%        4,314
===========================================  ===========  ===========  ===========

The power patch takes 1,755 um2 off 1.1, because the registers behind the
new clock gates lose their hold multiplexers. The 220 spare cells
(3,338 um2, 0.99% of the starting area) are created after global placement
and stay out of the figure.

Saving of each measure
----------------------

The own count is ``make power-count`` (SRAM accesses on the workload run,
see power-01). Sign-off's figures are from its power check on the workload
at the typical corner.

==========================================  ==============  ================
measure                                     own count (mW)  sign-off (mW)
==========================================  ==============  ================
SRAM lookup reads only when used            13.30 to 10.37  9.85 to 5.16
(nco_state A, nco_freq A, wptr_ram B)       (-2.93)         (-4.69, macro)
clock gates on registers that hold          not counted     sequential 8.18
                                            apart           to 2.74, clock
                                                            6.97 to 3.71
                                                            (with the tree)
tree built for power (flow/power/cts.mk)    not counted     in the clock
                                            apart           figure above
==========================================  ==============  ================

The own count credits the read enables with 2.93 mW, against the 4.69 mW
that the timer gives them, as fault P2 of the design review predicted. The
clock gates and the tree change only standard cells, which both totals take
from sign-off, so they are credited the same in both.

Layouts
-------

=========  ==========================================  =========  ===========  ======================================
attempt    what changed                                power      own total    sign-off
                                                       (mW)       (mW)
=========  ==========================================  =========  ===========  ======================================
1          1.1 RTL in the power variant (floorplan,    26.17      not run      power only
           pins of 1.1, spares, power tree)
2          power patch                                 13.57      18.78        clocks failed: 20 clock pins over
                                                                               150 ps at typical (186 ps)
3          gate split, register delay, SRAM pads,      13.09      18.30        28 checks passed; failed clocks
           hold on short branches                                              (15 pins, 191 ps), mutants (24 of
                                                                               30, bench since improved), record
                                                                               (no recorded figures)
4          late gated branches lifted, line tree       12.90      18.12        29 checks passed; failed clocks (3
           root moved, slow clock drivers sized up                             pins, 167 ps); own: skew schedule
           (commit 7838960, database 13a1460e,                                 and the tree-stage clock check
           signoff-13)                                                         failed
5          buffer beside the line clock mux, loop      12.94      18.15        SIGNOFF PASS, 29 passed (worst
           filter's gates lifted, V1 capture group                             clock-pin slew 96 ps); every own
           step, SRAM pads after the slow-driver                               check passed
           step, slow nets halved (commit 63ecdb7,
           database 261186cb)
=========  ==========================================  =========  ===========  ======================================

Attempt 3 met setup by 0.156 ns (func, slow) and hold by 0.080 ns (fast),
with slew, capacitance, DRC, LVS, antennas, IR drop, gate-level simulation
and the frozen check against 1.1 (ports, pins, pin order, outline) passing.
Our own checks on it passed except one: the clock check at the final layout
read the core tree's insertion delay at 2.694 ns in func and 2.732 ns in
shift, against 2.7 ns.

Late branches of the tree
-------------------------

The registers that came last on the core tree sat behind the new clock
gates. A gate hangs on a leaf net, and the tree builder gives the registers
behind it a tree of its own, up to five levels deep for the alarm and seed
flags, which spread over the die. The line tree's first buffer lay 1,179 um
from the line clock mux, which drove that wire at 0.69 ns of slew in shift.
The slow clock pins were leaves with long wires behind the small leaf
buffers and pads.

``flow/power/tree_depth.tcl`` moves the line tree's first buffer beside the
mux as ``sg13g2_buf_16`` and lifts each clock gate whose registers arrive
over 0.12 ns after the core mean one level up the tree, latest first, while
the net above drives fewer than eight pins and the gate serves no register
group of the skew schedule. ``flow/power/clock_slew.tcl`` then gives a
stronger driver to each clock net whose slowest sink is over 0.18 ns at the
slow corner. The trials, at the tree stage on the placement of attempt 3
(estimated parasitics, slow corner, own clock check):

===========================================  ===========  ===========  ===========  ==============
trial                                        core, func   core, shift  line, shift  pins over
                                             (ns)         (ns)         (ns)         150 ps (typ)
===========================================  ===========  ===========  ===========  ==============
attempt 3's tree                             2.840        2.881        2.974        21
line root moved, gates lifted (fixed         2.835        2.876        2.663        not read
target, before the fanout split)
gates lifted over the mean + 0.12 ns,        2.693        2.734        2.663        not read
after the fanout split
same, + 0.06 ns (more gates lifted, their    2.752        2.793        2.663        not read
wires load the upper levels)
+ 0.12 ns, schedule groups kept (chosen)     2.716        2.757        2.663        not read
chosen, with the slow drivers upsized        2.716        2.757        2.663        6
(committed)
committed, and a buffer at the centre of     2.807        2.848        2.663        0
the slow sinks where the driver is already
the largest (not adopted)
===========================================  ===========  ===========  ===========  ==============

Lifting two levels at once was also tried and made things worse (3.02 ns),
because the gate stays where it is placed and its wire then loads a net high
in the tree. The last trial shows the conflict that is left: the slowest
clock pins are free-running registers behind leaf pads, and a buffer that
sharpens their edge also makes them the latest sinks. So far the final
check with extraction has read about 0.15 ns less than the tree-stage check
on estimates (attempt 3: 2.881 ns at the tree and 2.732 ns final, in
shift).

Attempt 4 is the database of signoff-13. Its final clock check passed
(core 2.567 ns in func and 2.605 ns in shift, line 2.340 ns in shift), and
the clock pins over 150 ps fell from 15 to 3. It broke the skew schedule on
two rows: the slow-driver step runs after the SRAM padding and sized up the
pads ahead of ``nco_state`` and ``nco_freq`` (0.226 ns early), and the moved
line root left the demapper input registers 0.178 ns late against the line
tree's mean. Attempt 3, without the move, had met the line tree's limits
after extraction (2.509 ns in shift), so the move was made on the tree
stage's estimate alone.

A trial after signoff-13 put the SRAM padding after the slow-driver step
and left the line tree's first buffer where the builder placed it, with
everything else as in attempt 4. It was built from the tree stage to GDS in
a scratch copy of the build, and only our clock and skew checks were run on
it, at the slow corner on the ECO stage's extraction (sign-off was not run
on it):

=====================================  ==================  ==================
figure                                 attempt 4           trial
=====================================  ==================  ==================
core insertion, func and shift         2.567, 2.605 ns     2.601, 2.639 ns
line insertion, shift                  2.340 ns            2.506 ns
``nco_state``, ``nco_freq`` pins       -0.226 ns           -0.099 ns
demapper input registers               +0.178 ns           -0.033 ns
``v1_capture`` registers               +0.095 ns           +0.124 ns
=====================================  ==================  ==================

The two rows that attempt 4 missed came back within 100 ps, and the V1
capture registers went 24 ps over. Sign-off's clock check alone, run on the
trial's database, read 126 ps of worst clock-pin slew at the typical
corner, with no pin over 150 ps. The trial was not committed; attempt 5
starts from it.

Attempt 5
---------

Diagnosis on the trial's database, at the slow corner with the ECO
stage's extraction:

- The V1 capture registers sit behind the four copies of the fetch gate,
  each under two levels of ``sg13g2_buf_8``. Two copies hang on one leaf
  buffer (``sg13g2_buf_4``) whose input wire arrived at 0.25 ns of slew;
  their 36 registers read +0.16 to +0.23 ns against the core mean. On the
  flow's estimates after the tree the group read +0.087 ns, 37 ps less
  than extraction.
- The latest sinks after the tree (2.757 ns in shift) were the 20
  registers behind the loop filter's job gate, which the lift step had
  left alone because the loop filter is a group of the skew schedule.
  Lifting that gate moves the group's mean (274 registers) by about
  0.02 ns.
- Without the line-root move the line tree read 2.974 ns in shift after
  the tree: the line clock mux (``sg13g2_mux2_2``) drives two buffers, the
  farther 1,178 um away, at 0.69 ns of slew, and takes 0.51 ns itself.

Changes (commit 63ecdb7, all in ``flow/power/``):

- ``tree_depth.tcl``: a ``sg13g2_buf_16`` beside the line clock mux drives
  all its loads, so the whole line tree moves by one amount; gates are
  held only where their registers drive output ports, so the loop filter's
  gates are lifted like the others; the walk below a gate is one procedure
  that ``register_delay.tcl`` shares.
- ``capture_group.tcl`` (new, after the slow-driver step): while the V1
  capture group lies more than 0.03 ns after the core mean on estimates,
  the latest of its late gates is lifted, or, where the net above is full,
  its leaf buffer gets the next size.
- ``clock_slew.tcl``: where a slow net's driver is already
  ``sg13g2_buf_16``, the far half of its sinks moves to a copy of the
  driver on the same input net, so no level is added.
- ``post_cts.tcl``: the SRAM padding comes after the slow-driver step, as
  in the trial.

A first build of these changes lifted the wrong gate: none of the late
copies could move up (the net above each was full), so the step lifted the
only copy that could, which was already early, three times over. The step
was changed to touch only gates whose own registers are late, and to size
the leaf buffer where the lift is not possible. In the rebuilt tree it
sized two leaf buffers and took the group from +0.092 to +0.011 ns on
estimates. The slow-driver step's own readings on the nets that it split
did not fall within the step, which reads estimates before legalization;
after repair and placement the same nets read 0.04 to 0.11 ns. Whether the
split or the new tree took the slew from 167 ps (attempt 4) to 96 ps was
not separated: the trial without the split read 126 ps.

Own checks on the built database (``make power`` in a checkout of
63ecdb7, then our own scripts):

=======================================  ==================  ==================  ==================
figure (slow corner)                     attempt 4           attempt 5           limit
=======================================  ==================  ==================  ==================
core insertion after the tree,           2.716, 2.757 ns     2.647, 2.688 ns     2.7 ns
func and shift, estimates
line insertion after the tree, shift     2.663 ns            2.682 ns            2.7 ns
core insertion final, func and shift     2.567, 2.605 ns     2.480, 2.518 ns     2.7 ns
line insertion final, shift              2.340 ns            2.187 ns            2.7 ns
arrival spread final, core and line      0.451, 0.292 ns     0.325, 0.144 ns     0.8, 0.5 ns
``v1_capture`` registers                 +0.095 ns           +0.015 ns           within 0.1 ns
``nco_state``, ``nco_freq`` pins         -0.226 ns           -0.095 ns           within 0.1 ns
demapper input registers                 +0.178 ns           -0.036 ns           within 0.1 ns
loop-filter registers                    +0.042 ns           -0.006 ns           within 0.1 ns
hold buffers                             450, 1.79%          463, 1.84%          8% of cell area
=======================================  ==================  ==================  ==================

The hold buffers above are the hold repair's cells alone. Counted with the
short-branch step's delay cells, the released database has 518 (2.06%),
as hold-01 gives.

The floorplan, exception, scan-flush and four-state checks passed too.
A whole run of the sign-off command with ``--record`` in that checkout
gave SIGNOFF PASS for ``dsync_power`` (29 passed): 12.94 mW on the
workload (clock 3.57, registers 2.74, logic 1.47, SRAMs 5.16 mW), setup
+0.059 ns (func, slow), hold +0.074 ns (fast), worst clock-pin slew 96 ps
at the typical corner, IR drop 0.067%, mutants 26 of 30 and 16 of 20,
coverage 100% of lines and branches. ``make power-count`` gave an own
total of 18.15 mW (SRAMs 10.37 mW). The database's SHA-1 is 261186cb.

Setup lost 0.27 ns against attempt 4. The worst path runs from
``u_in_port.u_pop.word[8]`` on the free-running register tree to
``u_es_writer.group_types[2]`` behind the word gate, which the lift step
moves up: its capture clock arrives 0.38 ns before the launch clock, and
the last gate (``sg13g2_nand2_1``) drives 139 fF at 1.28 ns of slew. The
flow's estimate after the tree gave +0.62 ns on that corner, and the ECO
stage found no miss at sign-off's parasitics, so nothing repaired it.

The picture ``runs/power-02.png`` shows attempt 5's routed database, with
the 220 spare cells in red. It was drawn by ``flow/layout_image.py`` under
``klayout -b``, with the arguments of ``make layout-image`` and
``-rd mark_file=`` naming the ``spare_*`` instances of ``6_final.def``; the
placement is that of attempt 4, whose picture it replaces.
