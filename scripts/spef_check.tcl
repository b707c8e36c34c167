# SPEF check for the clock scripts, sourced after the SPEF is read

# Every loaded net must carry the SPEF's parasitics, since a net that the
# reader dropped would time as an ideal wire. Drivers with no load (unused
# SRAM outputs, the tree builder's dummy loads) need none.
proc check_annotation {} {
    set report [file tempfile report_file]
    close $report
    report_parasitic_annotation -report_unannotated > $report_file
    set channel [open $report_file]
    set lines [split [read $channel] \n]
    close $channel
    file delete $report_file
    if {![regexp {Found (\d+) unannotated drivers} [join $lines] -> count]} {
        puts "FAIL  report_parasitic_annotation gave no count"
        exit 1
    }
    set block [ord::get_db_block]
    set loaded {}
    foreach line $lines {
        if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} continue
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} { lappend loaded "$inst_name/$pin_name" }
    }
    if {[llength $loaded]} {
        puts "FAIL  [llength $loaded] loaded drivers without parasitics in the SPEF, [lindex $loaded 0] first"
        exit 1
    }
}
