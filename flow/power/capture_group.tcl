# V1 capture registers at the core tree's mean

# The skew schedule keeps the V1 capture registers at the core tree's
# mean, since their planned offset is not built. They sit behind the four
# copies of the output calendar's fetch gate, two buffer levels under a
# gate that hangs on a leaf net. The general lift (tree_depth.tcl) judges a
# gate by its latest register before the leaf padding and the slow-driver
# step, and left two of the copies in place: after the tree their
# registers' mean read 0.087 ns after the core mean on the flow's
# estimates, and 0.124 ns after it with extraction (the trial after
# signoff-13, runs/power-02-release-2.0.rst). So, last among the tree
# steps, while the group's mean lies more than DSYNC_CAPTURE_LATE after the
# core mean, the gate whose registers arrive latest on average is lifted
# one level, or, where the net above is full, its leaf buffer gets the next
# size. Only gates whose own registers are late are touched: a lift takes
# a copy's registers about 0.3 ns earlier, a quarter of the group.

source $::env(FLOW_SCRIPTS)/skew_schedule.tcl
set block [ord::get_db_block]

set capture_pattern ""
foreach offset $::skew_schedule {
    lassign $offset name pattern pin_name
    if {$name eq "v1_capture"} { set capture_pattern $pattern }
}
if {$capture_pattern eq ""} {
    utl::error FLW 962 "skew schedule has no v1_capture group"
}

# Clock pins of the group, each with the clock gate above it
proc capture_pins {block pattern} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set gate ""
        set net [$clock getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                set gate $driver
                break
            }
            if {![string match sg13g2_buf_* $master]} break
            set net [[$driver findITerm A] getNet]
        }
        lappend pins [list "[$inst getName]/CLK" $gate]
    }
    return $pins
}

set capture_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set capture_lifted 0
for {set round 0} {$round < $::env(DSYNC_GATE_LIFT_ROUNDS)} {incr round} {
    set pins [capture_pins $block $capture_pattern]
    if {![llength $pins]} {
        utl::error FLW 963 "no register matches the v1_capture group"
    }
    set mean [core_mean $block]
    set sum 0.0
    set by_gate [dict create]
    foreach entry $pins {
        lassign $entry name gate
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        if {$gate ne ""} { dict lappend by_gate $gate $arrival }
    }
    set offset [expr {$sum / [llength $pins] - $mean}]
    puts [format "Capture group: %d registers, mean %.3f ns after the core mean" [llength $pins] $offset]
    if {$offset <= $::env(DSYNC_CAPTURE_LATE)} break

    # Gates whose registers arrive after the bound, latest first. A gate
    # moves up a level if the net above its leaf buffer has room; else
    # that leaf buffer, which also drives the gate, gets the next size.
    set gates {}
    dict for {gate arrivals} $by_gate {
        set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$average - $mean > $::env(DSYNC_CAPTURE_LATE)} { lappend gates [list $average $gate] }
    }
    set moved 0
    foreach entry [lsort -real -index 0 -decreasing $gates] {
        lassign $entry average gate
        set why [format "capture registers at %.3f ns, %.3f after the core mean" $average [expr {$average - $mean}]]
        if {[lift_gate $gate $why]} {
            set moved 1
            break
        }
        set leaf [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
        set size [lsearch $capture_sizes [[$leaf getMaster] getName]]
        if {$size >= 0 && $size < [llength $capture_sizes] - 1} {
            set stronger [lindex $capture_sizes [expr {$size + 1}]]
            replace_cell [$leaf getName] $stronger
            puts "Capture group: [$gate getName] $why, its leaf buffer [$leaf getName] now $stronger"
            set moved 1
            break
        }
    }
    estimate_parasitics -placement
    if {!$moved} {
        puts "Capture group: no late gate of the group can move up or get a stronger leaf buffer"
        break
    }
    incr capture_lifted
}
puts "Capture group: $capture_lifted steps"
