# Clock tree for power

# Tree builder
# Measured on the placed 1.0 netlist with the flow's estimates, at the
# typical corner and the workload's clock activity, 1.1's tree took
# 7.06 mW. Its 243 sg13g2_buf_8 leaf buffers took 3.98 mW, half of it
# their own internal power, and the levels above them 2.12 mW.
# sg13g2_buf_4 leaves took 1.5 mW off, for 0.07 ns more insertion.
# sg13g2_buf_2 leaves took 0.5 mW more but left 106 register clock pins
# over 0.13 ns of slew (0.16 ns at worst), too close to sign-off's 150 ps.
# A root buffer of sg13g2_buf_8 also sizes the last H-tree level and every
# gated tree, which took 0.43 mW and 11,200 um2 of sg13g2_buf_16. Buffers
# 300 um apart left 20 fewer level buffers than at 200 um (0.24 mW) and
# 0.1 ns less insertion, while at 400 um the tree came out so unbalanced
# that leaf padding added 230 pads. The dummy loads that balance a tree's
# branches took 0.18 mW, which the leaf padding does with far less. A
# cluster diameter of 40 um added a level (0.41 mW more). Macro clusters
# of 8 saved 0.08 mW but took 37 more hold buffers and left a clock gate
# with 0.14 ns of slew. A trunk of sg13g2_buf_8 saved 0.04 mW for 0.07 ns
# more insertion, so the trunk keeps its sg13g2_buf_16.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
	-sink_clustering_buffer sg13g2_buf_4 \
	-macro_clustering_size 4 -macro_clustering_max_diameter 150 \
	-distance_between_buffers 300 -root_buf sg13g2_buf_8 \
	-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load -repair_clock_nets

# Wide clock gates
# On the 2.0 placement, splitting at 500 um gave 11 gates 19 copies
# and brought the latest gated branch from 0.62 to 0.35 ns after the core
# tree's mean, before padding, which put the V1 capture registers back
# within the skew schedule (from 0.32 ns late).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/power/split_gates.tcl
export DSYNC_GATE_SPAN = 500

# Free-running registers delayed at the root of their tree
# On the same placement four of these took the place of 106 leaf pads on
# free-running nets, for 0.46 mW less in the whole tree.
export DSYNC_ROOT_DELAY_CELL = sg13g2_buf_8

# SRAM clock pads
# A pad of sg13g2_buf_8 moves an SRAM by about 0.10 ns at the slow corner,
# the smallest step of the buffers tried (sg13g2_buf_1 to 8), so the
# tolerance is half of it.
export DSYNC_SRAM_PAD_CELL = sg13g2_buf_8
export DSYNC_SRAM_PAD_TOLERANCE = 0.05
export DSYNC_SRAM_PAD_ROUNDS = 4

# Late branches (flow/power/tree_depth.tcl): a buffer beside the line
# clock mux when its loads lie farther than the reach (um), and clock gates
# whose registers arrive later than the core tree's mean by more than the
# margin (ns) lifted one level, latest first
export DSYNC_LINE_ROOT_REACH = 200
export DSYNC_LINE_ROOT_CELL = sg13g2_buf_16
export DSYNC_GATE_LATE = 0.12
export DSYNC_GATE_LIFT_ROUNDS = 3

# V1 capture group (flow/power/capture_group.tcl): gates lifted, or their
# leaf buffers sized up, while the group's mean lies more than this (ns)
# after the core mean on the flow's estimates. Extraction read the group
# 0.037 ns later than the estimates did in the trial after signoff-13, so
# a bound of 0.03 leaves about 0.03 ns of the skew schedule's 0.1 ns in
# hand.
export DSYNC_CAPTURE_LATE = 0.03

# Clock-pin slew (flow/power/clock_slew.tcl): sign-off's 150 ps at the
# typical corner is about 0.23 ns at the slow corner, where the flow times
# the tree, and the target keeps a fifth of that in hand
export DSYNC_CLOCK_SLEW = 0.18
export DSYNC_CLOCK_SLEW_ROUNDS = 3
export DSYNC_CLOCK_SLEW_CELL = sg13g2_buf_8
