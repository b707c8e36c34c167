# After the tree: constraints again, clock fanout, gate lifts, register delay,
# leaf balancing, slow clock edges, the V1 capture group, SRAM clock pads,
# repair

# As in the base hook, the constraints are read again with the tree in
# place, so that the port budgets find their reference registers.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)/flow.sdc
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/power/clock_fanout.tcl
source $::env(FLOW_SCRIPTS)/power/tree_depth.tcl
source $::env(FLOW_SCRIPTS)/power/register_delay.tcl
source $::env(FLOW_SCRIPTS)/balance_leaves.tcl
source $::env(FLOW_SCRIPTS)/power/clock_slew.tcl
source $::env(FLOW_SCRIPTS)/power/capture_group.tcl
source $::env(FLOW_SCRIPTS)/power/sram_pads.tcl
source $::env(FLOW_SCRIPTS)/sram_outputs.tcl
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/power/sram_cones.tcl
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/corner_slack.tcl
report_clock_latency -digits 3
report_corner_slack "Slack with the tree, before repair"

# Setup, then hold on short branches, then the rest of hold
repair_timing_helper -setup
source $::env(FLOW_SCRIPTS)/power/branch_hold.tcl
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

report_corner_slack "Slack after repair"
