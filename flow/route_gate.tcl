# Gate ahead of detailed routing

# Global route stops on overflow by itself. Detailed routing takes most of
# the run, so it starts only when setup at global route is within
# DSYNC_ROUTE_WNS_LIMIT of met, unless DSYNC_ROUTE_ANYWAY is 1.
set slack_file $::env(RESULTS_DIR)/5_1_grt.slack
if {![file exists $slack_file]} {
    utl::error FLW 951 "no global-route slack in $slack_file"
}
set channel [open $slack_file]
set slack [string trim [read $channel]]
close $channel
set limit $::env(DSYNC_ROUTE_WNS_LIMIT)
if {$slack < $limit} {
    if {[info exists ::env(DSYNC_ROUTE_ANYWAY)] && $::env(DSYNC_ROUTE_ANYWAY) == 1} {
        utl::warn FLW 952 "setup WNS $slack ns at global route is below $limit ns; routing anyway"
    } else {
        utl::error FLW 953 "setup WNS $slack ns at global route is below $limit ns; not routing"
    }
}
puts "Route gate: setup WNS $slack ns at global route, limit $limit ns"
