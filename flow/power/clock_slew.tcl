# Clock pins with slow edges

# Sign-off holds every clock pin to 150 ps of slew at the typical corner.
# The power tree uses small leaf buffers, and the gates, lifts and pads
# above leave some nets with long wires, so each clock net whose slowest
# sink is over the target at the slow corner gets a stronger driver: a
# buffer the next size up, or a buffer after a clock gate, which has one
# size only. Where the driver is already the largest buffer, the wire is
# what is slow: the net's sinks are halved by position, and the far half
# gets a copy of the driver at its centre, on the same input net, so that
# no level is added. (A buffer added below the driver cleared the slew but
# made those registers the latest of the core tree, attempt 4.)
source $::env(PROJECT_ROOT)/scripts/clock_sinks.tcl
set block [ord::get_db_block]
set target $::env(DSYNC_CLOCK_SLEW)
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_slew_copies 0

# The far half of a net's sinks onto a copy of its driver: sinks sorted
# along the net's longer side, the half away from the driver moved. The
# copy hangs on the driver's input net, if that net drives fewer than the
# kit's fanout limit of 8 pins, and a copy is not split again. Returns 1
# when the net was split.
proc clone_driver {block net_name driver} {
    if {[string match clock_slew_copy_* [$driver getName]]} { return 0 }
    set net [$block findNet $net_name]
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} { return 0 }
    set inputs 0
    foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
    }
    if {$inputs >= 8} { return 0 }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 2} { return 0 }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [lindex [list $driver_x $driver_y] $axis]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set far [expr {abs([lindex $low 0 $axis] - $driver_at) > abs([lindex $high end $axis] - $driver_at) ? $low : $high}]

    set index [incr ::clock_slew_copies]
    set copy [odb::dbInst_create $block [$driver getMaster] clock_slew_copy_$index]
    [$copy findITerm A] connect $input
    set copy_net [odb::dbNet_create $block clock_slew_copy_net_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    return 1
}

for {set round 0} {$round < $::env(DSYNC_CLOCK_SLEW_ROUNDS)} {incr round} {
    set slow [dict create]
    foreach sink [clock_sinks $block] {
        lassign $sink tree name
        if {$tree eq ""} continue
        set slew [get_property [sta::find_pin $name] slew_max]
        if {$slew <= $target} continue
        set net [[$block findITerm $name] getNet]
        dict set slow [$net getName] $slew
    }

    set fixed 0
    dict for {net_name slew} $slow {
        set driver [[[$block findNet $net_name] getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set index [lsearch $sizes $master]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            set stronger [lindex $sizes [expr {$index + 1}]]
            replace_cell [$driver getName] $stronger
            puts [format "Clock slew: %s %.3f ns, %s now %s" $net_name $slew [$driver getName] $stronger]
            incr fixed
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set loads {}
            foreach iterm [[$block findNet $net_name] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
            insert_buffer -buffer_cell $::env(DSYNC_CLOCK_SLEW_CELL) -load_pins $loads \
                -buffer_name clock_slew_${round}_$fixed -net_name clock_slew_net_${round}_$fixed
            puts [format "Clock slew: %s %.3f ns, buffer after gate %s" $net_name $slew [$driver getName]]
            incr fixed
        } elseif {[clone_driver $block $net_name $driver]} {
            puts [format "Clock slew: %s %.3f ns, far half of the sinks on a copy of %s" $net_name $slew \
                [$driver getName]]
            incr fixed
        } else {
            puts [format "Clock slew: %s %.3f ns, driver %s (%s) left as it is" $net_name $slew \
                [$driver getName] $master]
        }
    }
    estimate_parasitics -placement
    puts "Clock slew, round [expr {$round + 1}]: $fixed drivers made stronger"
    if {$fixed == 0} break
}
