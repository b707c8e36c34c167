# Insertion delay and arrival spread of both trees in one mode and corner:
# openroad -exit scripts/check_clocks.tcl with CHECK_DB, CHECK_MODE,
# CHECK_CORNER and, on a routed database, CHECK_SPEF set

# The specification's limits: 2.7 ns of insertion on both functional
# trees, and an arrival spread of 0.8 ns on clk_core and 0.5 ns on
# clk_line, scheduled offsets included. In shift, clk_scan drives both
# trees through the clock muxes, and each tree is held to its own limits.
set limits {core {2.7 0.8} line {2.7 0.5}}

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
source $root/scripts/clock_sinks.tcl
source $root/scripts/spef_check.tcl

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    check_annotation
    set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
    set ::parasitics_corner $corner
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
report_worst_slack -max

# Unused spare flip-flops have their clocks tied by their own tie cells,
# so they belong to no tree. A used one is a sink of its tree like any
# register, but only on a leaf that no clock gate drives, since a gated
# leaf would miss the events that it must take.
proc tied_spare {block name} {
    if {![regexp {^(spare_[^/]*)/([^/]+)$} $name -> inst_name pin_name]} { return 0 }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc clock_gate_above {block name} {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*gcp* $master]} { return [$driver getName] }
        if {![regexp {^sg13g2_(buf|inv|dly)} $master]} { return "" }
        set iterm [$driver findITerm A]
    }
    return ""
}

# Late arrival at every sink, from the clock's edge at its pin
set block [ord::get_db_block]
set arrivals [dict create core {} line {}]
set bad_sinks 0
set spares 0
set used_spares [dict create core {} line {}]
foreach sink [clock_sinks $block] {
    lassign $sink tree name
    if {$tree eq "" && [tied_spare $block $name]} {
        incr spares
        continue
    }
    if {$tree eq ""} {
        puts "FAIL  $name: clock does not trace back to a clock mux"
        incr bad_sinks
        continue
    }
    if {[string match spare_* $name]} {
        set gate [clock_gate_above $block $name]
        if {$gate ne ""} {
            puts "FAIL  $name: a used spare flip-flop on a leaf behind the clock gate $gate"
            incr bad_sinks
            continue
        }
        dict lappend used_spares $tree [lindex [split $name /] 0]
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        puts "FAIL  $name: no such pin in the timing graph"
        incr bad_sinks
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "FAIL  $name: no clock arrival"
        incr bad_sinks
        continue
    }
    dict lappend arrivals $tree [list $arrival $name]
}

puts "Clock trees in mode $mode at the $corner corner, parasitics $parasitics"
if {$spares} {
    puts "      $spares spare flip-flops with their clocks tied, on neither tree"
}
set failures $bad_sinks
dict for {tree entries} $arrivals {
    lassign [dict get $limits $tree] insertion_limit spread_limit
    if {![llength $entries]} {
        puts "FAIL  $tree tree: no sinks"
        incr failures
        continue
    }
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set spread [expr {$latest - $earliest}]
    set sum 0.0
    foreach entry $sorted { set sum [expr {$sum + [lindex $entry 0]}] }
    set mean [expr {$sum / [llength $sorted]}]
    puts [format "      %s tree: %d sinks, arrival %.3f to %.3f ns, mean %.3f ns" $tree [llength $sorted] \
        $earliest $latest $mean]
    puts "      earliest $earliest_pin, latest $latest_pin"
    if {[llength [dict get $used_spares $tree]]} {
        puts "      [llength [dict get $used_spares $tree]] used spare flip-flops among the sinks: [dict get $used_spares $tree]"
    }
    if {$latest <= $insertion_limit} {
        puts [format "ok    %s tree insertion delay %.3f ns (limit %.1f)" $tree $latest $insertion_limit]
    } else {
        puts [format "FAIL  %s tree insertion delay %.3f ns over %.1f" $tree $latest $insertion_limit]
        incr failures
    }
    if {$spread <= $spread_limit} {
        puts [format "ok    %s tree arrival spread %.3f ns (limit %.1f)" $tree $spread $spread_limit]
    } else {
        puts [format "FAIL  %s tree arrival spread %.3f ns over %.1f" $tree $spread $spread_limit]
        incr failures
    }
}

if {$failures} {
    puts "check_clocks $mode $corner: $failures failures"
    exit 1
}
puts "check_clocks $mode $corner: all passed"
exit 0
