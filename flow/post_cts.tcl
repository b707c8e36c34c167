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

proc report_corner_slack {title} {
    puts "\n$title"
    foreach corner $::env(CORNERS) {
        puts [format "  %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}

report_clock_latency -digits 3
report_corner_slack "Slack with the tree, before repair"

repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_corner_slack "Slack after repair"
