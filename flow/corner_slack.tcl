# Slack of every corner of the session, and the slack that the gate ahead
# of detailed routing reads (flow/route_gate.tcl)

proc report_corner_slack {title} {
    puts "\n$title"
    foreach corner $::env(CORNERS) {
        puts [format "  %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}

proc write_route_gate_slack {} {
    set channel [open $::env(RESULTS_DIR)/5_1_grt.slack w]
    puts $channel [format %.3f [sta::worst_slack -max -scene slow]]
    close $channel
}
