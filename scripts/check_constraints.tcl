# Constraints of one mode on the placed netlist: openroad -exit scripts/check_constraints.tcl
# with CHECK_DB and CHECK_MODE set, inside the flow's environment for the Liberty files

# A name in the SDC that matches nothing stops the read here, where
# OpenSTA only warns.
rename sta::sta_warn sta::sta_warn_only
proc sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        sta::sta_error $id $message
    }
    sta::sta_warn_only $id $message
}

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(CHECK_MODE)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
if {[catch {read_sdc $root/constraints/$mode.sdc} message]} {
    puts "FAIL  mode $mode: $message"
    exit 1
}
puts "ok    mode $mode: every name in constraints/$mode.sdc matches"

# Unconstrained endpoints, unclocked registers, loops and clocks
set report [file tempfile report_file]
close $report
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report_file
set channel [open $report_file]
set findings [string trim [read $channel]]
close $channel
file delete $report_file
if {$findings ne ""} {
    puts $findings
    puts "FAIL  mode $mode: check_setup is not clean"
    exit 1
}
puts "ok    mode $mode: check_setup finds no unconstrained endpoint, unclocked register, loop or clock fault"
exit 0
