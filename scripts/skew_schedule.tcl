# Skew schedule, measured at one stage and corner in mode func:
# openroad -exit scripts/skew_schedule.tcl with CHECK_DB, CHECK_STAGE,
# CHECK_CORNER, SCHEDULE_OUT and, on a routed database, CHECK_SPEF set

# For every offset of flow/skew_schedule.tcl, built or not, it measures
# the mean arrival at the offset's clock pins against the mean arrival of
# the core tree, and the setup slack of the path that the offset serves
# and of the path that it takes time from. A built offset is planned at
# its planned value, one that is not built at the tree's mean, and a
# measured arrival more than 100 ps from plan fails.
set tolerance 0.100

set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
source $root/scripts/clock_sinks.tcl
source $root/scripts/spef_check.tcl
source $root/flow/skew_schedule.tcl

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    check_annotation
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
report_worst_slack -max

proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { return "" }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}

proc worst_slack {pins} {
    set worst ""
    foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Mean arrival of the core tree
set sum 0.0
set count 0
foreach sink [clock_sinks $block] {
    lassign $sink tree name
    if {$tree ne "core"} continue
    set value [arrival $name]
    if {$value eq ""} continue
    set sum [expr {$sum + $value}]
    incr count
}
if {!$count} {
    puts "FAIL  no arrival at any core clock pin"
    exit 1
}
set mean [expr {$sum / $count}]

set failures 0
set lines [list [format "stage %s corner %s mean %.3f sinks %d" $stage $corner $mean $count]]
foreach offset $::skew_schedule {
    lassign $offset name pattern pin_name path planned_slow planned_fast built
    set planned [expr {!$built ? 0.0 : ($corner eq "fast" ? $planned_fast : $planned_slow)}]

    # The offset's registers or macros, their clock pins, and the pins of
    # the paths on either side of them
    set clock_pins {}
    set input_pins {}
    set output_pins {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lappend clock_pins "[$inst getName]/$pin_name"
        foreach iterm [$inst getITerms] {
            set mterm [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[[$inst getMaster] isBlock]} {
                set port [string index $pin_name 0]
                if {[regexp "^${port}_DOUT" $mterm]} { lappend output_pins "[$inst getName]/$mterm" }
                if {[regexp "^${port}_(ADDR|MEN|WEN|REN|DIN|BM)" $mterm]} { lappend input_pins "[$inst getName]/$mterm" }
            } else {
                if {$mterm eq "Q"} { lappend output_pins "[$inst getName]/$mterm" }
                if {$mterm eq "D"} { lappend input_pins "[$inst getName]/$mterm" }
            }
        }
    }
    if {![llength $clock_pins]} {
        puts "FAIL  $name: no instance matches $pattern"
        incr failures
        continue
    }

    set worst_error 0.0
    set group_sum 0.0
    set group_count 0
    foreach name_pin $clock_pins {
        set value [arrival $name_pin]
        if {$value eq ""} {
            puts "FAIL  $name: no clock arrival at $name_pin"
            incr failures
            continue
        }
        set group_sum [expr {$group_sum + $value}]
        incr group_count
        set error [expr {$value - $mean - $planned}]
        if {abs($error) > abs($worst_error)} { set worst_error $error }
    }
    if {!$group_count} continue
    set measured [expr {$group_sum / $group_count - $mean}]
    set served [worst_slack $output_pins]
    set cost [worst_slack $input_pins]
    lappend lines [format "offset %s built %d pins %d planned %.3f measured %.3f worst_error %.3f served %s cost %s" \
        $name $built $group_count $planned $measured $worst_error \
        [expr {$served eq "" ? "none" : [format %.3f $served]}] [expr {$cost eq "" ? "none" : [format %.3f $cost]}]]
    set error [expr {$measured - $planned}]
    set verdict [expr {abs($error) <= $tolerance ? "ok  " : "FAIL"}]
    puts [format "%s  %s at %s, %s: %d clock pins at %+.3f ns from the mean, plan %+.3f ns (farthest pin %+.3f ns from plan)" \
        $verdict $name $stage $corner $group_count $measured $planned $worst_error]
    if {abs($error) > $tolerance} { incr failures }
}

set channel [open $::env(SCHEDULE_OUT) w]
puts $channel [join $lines \n]
close $channel
exit [expr {$failures ? 1 : 0}]
