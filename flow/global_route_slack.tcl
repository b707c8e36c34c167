# Slack at global route, kept for the gate ahead of detailed routing
set slack [sta::worst_slack -max -scene slow]
set channel [open $::env(RESULTS_DIR)/5_1_grt.slack w]
puts $channel [format %.3f $slack]
close $channel

foreach corner $::env(CORNERS) {
    puts [format "Global route, %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
