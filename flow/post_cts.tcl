# After the tree: constraints again, skew schedule, repair

# The stock step repairs before this hook, against port delays taken from
# the ideal clock. We skip that repair and read our constraints again with
# the tree in place, so that at_mean_arrival finds its reference
# registers, and repair here.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)/flow.sdc
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/balance_leaves.tcl
source $::env(FLOW_SCRIPTS)/sram_outputs.tcl
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/corner_slack.tcl

report_clock_latency -digits 3
report_corner_slack "Slack with the tree, before repair"

repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_corner_slack "Slack after repair"
