# Skew schedule in one mode and corner: openroad -exit scripts/skew_schedule.tcl
# with CHECK_DB, CHECK_MODE, CHECK_CORNER, CHECK_SPEF and SCHEDULE_OUT set

# Every row is a group of clock pins with a planned arrival against the
# mean of its own tree: the offsets of flow/skew_schedule.tcl (at their
# planned value where built, at the mean where not), and the groups that
# the plan keeps at the mean. A row fails when its mean arrival lies more
# than 100 ps from plan. The spread within a group is the tree's own,
# which the clock check holds to its limit.
set tolerance 0.100

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
source $root/scripts/clock_sinks.tcl
source $root/scripts/spef_check.tcl
source $root/flow/skew_schedule.tcl

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
read_spef $::env(CHECK_SPEF)
check_annotation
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

# First registers behind input ports, or last ones before output ports:
# the netlist is walked through logic and stops at registers, clock
# gates and macros.
proc port_registers {block pattern direction} {
    set found {}
    set seen [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend nets [$bterm getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match sg13g2_*gcp* [$master getName]]} continue
            if {[regexp {^sg13g2_s?df} [$master getName]]} {
                if {$direction eq "out" || [[$iterm getMTerm] getName] eq "D"} { lappend found [$inst getName] }
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach other [$inst getITerms] {
                if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    return [lsort -unique $found]
}

# Used spare flip-flops: a spare whose clock is not tied
proc used_spare {block name} {
    if {![regexp {^(spare_[^/]*)/CLK$} $name -> inst_name]} { return 0 }
    set net [[[$block findInst $inst_name] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

# Tree means
# A used spare flip-flop counts like any register, and one that reaches no
# tree or has no arrival fails.
set failures 0
set sink_tree [dict create]
set sums {core {0.0 0} line {0.0 0}}
set used_spares {}
foreach sink [clock_sinks $block] {
    lassign $sink tree name
    dict set sink_tree $name $tree
    set spare [used_spare $block $name]
    if {$tree eq ""} {
        if {$spare} {
            puts "FAIL  used spare flip-flop $name: its clock does not trace back to a clock mux"
            incr failures
        }
        continue
    }
    set value [arrival $name]
    if {$value eq ""} {
        if {$spare} {
            puts "FAIL  used spare flip-flop $name: no clock arrival"
            incr failures
        }
        continue
    }
    lassign [dict get $sums $tree] sum count
    dict set sums $tree [list [expr {$sum + $value}] [expr {$count + 1}]]
    if {$spare} { lappend used_spares [list $name $tree $value] }
}
set means [dict create]
dict for {tree pair} $sums {
    lassign $pair sum count
    if {!$count} {
        puts "FAIL  no arrival at any clock pin of the $tree tree"
        exit 1
    }
    dict set means $tree [expr {$sum / $count}]
}
set spare_offsets [lmap entry $used_spares {
    lassign $entry name tree value
    list $name $tree [expr {$value - [dict get $means $tree]}]
}]
foreach entry $spare_offsets {
    puts [format "      used spare flip-flop %s on the %s tree at %+.3f ns from its mean" {*}$entry]
}

# Rows: name, path, planned arrival, clock pins, and for an offset the
# pins of the path that it serves and of the path that it takes from
set rows {}
foreach offset $::skew_schedule {
    lassign $offset name pattern pin_name path planned_slow planned_fast built
    set planned [expr {!$built ? 0.0 : ($corner eq "fast" ? $planned_fast : $planned_slow)}]
    set clock_pins {}
    set served_pins {}
    set cost_pins {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lappend clock_pins "[$inst getName]/$pin_name"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set mterm [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                set port [string index $pin_name 0]
                if {[regexp "^${port}_DOUT" $mterm]} { lappend served_pins "[$inst getName]/$mterm" }
                if {[regexp "^${port}_(ADDR|MEN|WEN|REN|DIN|BM)" $mterm]} { lappend cost_pins "[$inst getName]/$mterm" }
            } else {
                if {$mterm eq "Q"} { lappend served_pins "[$inst getName]/$mterm" }
                if {$mterm eq "D"} { lappend cost_pins "[$inst getName]/$mterm" }
            }
        }
    }
    lappend rows [list $name $path offset $built $planned $clock_pins $served_pins $cost_pins]
}

# SRAM clock pins, each by instance and port
set sram_paths {
    es_bank/A "writer's store write"
    es_bank/B "store read into the V3 capture registers"
    wptr_ram/A "writer's pointer read and write-back"
    wptr_ram/B "calendar's pointer read into V1"
    nco_state/A "state read into the V1 capture registers"
    nco_state/B "state write-back from V2"
    nco_freq/A "frequency read into the V1 capture registers"
    nco_freq/B "loop filter's frequency write"
    loop_ram/A "loop filter's read and write-back"
}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regsub {[./]macro$} [$inst getName] "" instance
    foreach iterm [$inst getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {![regexp {^([AB])_CLK$} $mterm -> port] || [$iterm getNet] eq "NULL"} continue
        regsub {[0-9]+$} $instance "" kind
        if {![dict exists $sram_paths $kind/$port]} {
            puts "FAIL  no path named for $instance $mterm"
            exit 1
        }
        lappend srams [list "$instance $mterm" [dict get $sram_paths $kind/$port] "[$inst getName]/$mterm"]
    }
}
foreach sram [lsort -index 0 $srams] {
    lassign $sram name path pin
    lappend rows [list $name $path mean 0 0.0 [list $pin] {} {}]
}

# Register groups at the mean
set loop_filter {}
foreach sink [dict keys $sink_tree] {
    if {[regexp {^u_loop_filter[./].*/CLK$} $sink]} { lappend loop_filter $sink }
}
lappend rows [list "loop-filter registers" "loop filter's jobs, loop_ram read to the nco_freq write" \
    mean 0 0.0 $loop_filter {} {}]
lappend rows [list "demapper input registers" "dmp_* into the input registers" mean 0 0.0 \
    [lmap inst [port_registers $block dmp_* in] {string cat $inst /CLK}] {} {}]
lappend rows [list "line-interface output registers" "output registers to liu_*" mean 0 0.0 \
    [lmap inst [port_registers $block liu_* out] {string cat $inst /CLK}] {} {}]

# Measure
set session [dict create mode $mode corner $corner database [file tail $::env(CHECK_DB)] \
    parasitics [file tail $::env(CHECK_SPEF)] means $means]
if {[llength $spare_offsets]} { dict set session spares $spare_offsets }
set channel [open $::env(SCHEDULE_OUT) w]
puts $channel [list session $session]
foreach row $rows {
    lassign $row name path kind built planned clock_pins served_pins cost_pins
    if {![llength $clock_pins]} {
        puts "FAIL  $name: no clock pin found"
        incr failures
        continue
    }
    set trees [lsort -unique [lmap pin $clock_pins {
        expr {[dict exists $sink_tree $pin] ? [dict get $sink_tree $pin] : ""}
    }]]
    if {[llength $trees] != 1 || $trees eq ""} {
        puts "FAIL  $name: clock pins on trees {$trees}, wanted one tree"
        incr failures
        continue
    }
    set mean [dict get $means $trees]
    set offsets {}
    foreach pin $clock_pins {
        set value [arrival $pin]
        if {$value eq ""} {
            puts "FAIL  $name: no clock arrival at $pin"
            incr failures
            continue
        }
        lappend offsets [expr {$value - $mean}]
    }
    if {![llength $offsets]} continue
    set offsets [lsort -real $offsets]
    set earliest [lindex $offsets 0]
    set latest [lindex $offsets end]
    set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set served [worst_slack $served_pins]
    set cost [worst_slack $cost_pins]
    set within [expr {abs($average - $planned) <= $tolerance}]
    if {!$within} { incr failures }
    puts $channel [list row [dict create name $name path $path kind $kind built $built tree $trees \
        pins [llength $offsets] planned $planned mean $average earliest $earliest latest $latest \
        served $served cost $cost within $within]]
    puts [format "%s  %s, %s %s: %d clock pins at %+.3f ns from the %s mean (%+.3f to %+.3f), plan %+.3f ns" \
        [expr {$within ? "ok  " : "FAIL"}] $name $mode $corner [llength $offsets] $average $trees \
        $earliest $latest $planned]
}
close $channel
exit [expr {$failures ? 1 : 0}]
