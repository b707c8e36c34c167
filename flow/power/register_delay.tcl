# Free-running registers delayed at their root

# In release 2.0 most registers sit behind clock gates, and the branch
# through a gate arrives later than the register tree that runs free. On
# the 2.0 placement the free registers came out 0.44 ns ahead of the
# core tree's mean, and leaf padding then put 205 pads on free-running
# nets, which toggle every cycle. We delay the register tree
# as a whole instead, with buffers in front of the buffer by which the tree
# builder splits the registers from the gates and SRAMs, one a step, until
# the registers' mean is within the leaf padding's tolerance of the tree's.
source $::env(PROJECT_ROOT)/scripts/clock_sinks.tcl
set block [ord::get_db_block]
set tolerance $::env(DSYNC_PAD_TOLERANCE)

# Register tree of the core clock
set split ""
foreach inst [$block getInsts] {
    if {[string match clkbuf_regs* [$inst getName]] && [clock_root [$inst findITerm A]] eq "core"} {
        set split $inst
    }
}
if {$split eq ""} {
    utl::error FLW 951 "no register tree split from the core clock's macro tree"
}
# Its free-running clock pins (branch_sinks: flow/power/tree_depth.tcl)
set free [dict create]
foreach iterm [branch_sinks [[$split findITerm X] getNet] {^sg13g2_(buf|dly)}] {
    dict set free "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}

proc register_offset {block free} {
    set all 0.0
    set count 0
    set own 0.0
    set own_count 0
    foreach sink [clock_sinks $block] {
        lassign $sink tree name
        if {$tree ne "core"} continue
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        set all [expr {$all + $arrival}]
        incr count
        if {[dict exists $free $name]} {
            set own [expr {$own + $arrival}]
            incr own_count
        }
    }
    return [expr {$own / $own_count - $all / $count}]
}

set added 0
set offset [register_offset $block $free]
puts [format "Register delay: %d free-running clock pins %+.3f ns from the core tree's mean" [dict size $free] $offset]
while {$offset < -$tolerance} {
    insert_buffer -buffer_cell $::env(DSYNC_ROOT_DELAY_CELL) -load_pins [list [sta::find_pin [$split getName]/A]] \
        -buffer_name register_delay_$added -net_name register_delay_net_$added
    estimate_parasitics -placement
    set next [register_offset $block $free]

    # A step that overshoots further than it started is taken back. Given
    # no instance, remove_buffers would strip every buffer of the design.
    if {abs($next) >= abs($offset)} {
        set delay [get_cells -quiet [[[[$split findITerm A] getNet] getFirstOutput] getInst] getName]]
        if {[llength $delay] != 1} { utl::error FLW 952 "register delay buffer not found" }
        remove_buffers $delay
        estimate_parasitics -placement
        puts [format "Register delay: one more %s would leave %+.3f ns, not added" $::env(DSYNC_ROOT_DELAY_CELL) $next]
        break
    }
    incr added
    set offset $next
    puts [format "Register delay: %d %s, now %+.3f ns" $added $::env(DSYNC_ROOT_DELAY_CELL) $offset]
}
