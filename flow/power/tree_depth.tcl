# Late branches of the tree: the line clock mux's output, and deep gated
# branches of the core tree

source $::env(PROJECT_ROOT)/scripts/clock_sinks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Line clock mux
# The builder puts the line tree's first buffers at the centre of the line
# registers, which lie far from the line clock mux on this placement. The
# mux is a small cell: it drove that wire at 0.69 ns of slew in scan shift
# at the slow corner, and the line tree's insertion read 2.974 ns on the
# flow's estimates (attempt 5, runs/power-02-release-2.0.rst). A strong
# buffer beside the mux now drives the wire to all of the mux's loads, so
# the whole line tree moves by the same amount. (Attempt 4 moved the first
# buffers themselves to the mux instead; their branches then changed
# against each other, and the demapper input registers ended 0.178 ns after
# the line tree's mean.)
set mux [$block findInst u_line_clock_mux.u_mux]
if {$mux eq "NULL"} {
    utl::error FLW 961 "line clock mux u_line_clock_mux.u_mux not found"
}
lassign [$mux getLocation] mux_x mux_y
set farthest 0
set loads {}
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
    if {$distance > $farthest} { set farthest $distance }
}
if {$farthest > $::env(DSYNC_LINE_ROOT_REACH)} {
    insert_buffer -buffer_cell $::env(DSYNC_LINE_ROOT_CELL) -load_pins $loads \
        -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] \
        -buffer_name line_clock_drive -net_name line_clock_drive_net
    estimate_parasitics -placement
    puts [format "Line clock mux: %d loads up to %.0f um away, now driven by %s beside it" \
        [llength $loads] $farthest $::env(DSYNC_LINE_ROOT_CELL)]
}

# Gated branches
# A clock gate hangs on a leaf net, and the builder gives the registers
# behind it a tree of their own, up to five levels deep for the alarm and
# seed flags, which spread over the whole die. Those registers then come
# last on the core tree. A gate whose registers arrive later than the
# target is moved to the net ahead of its leaf buffer, one level up, while
# that net drives fewer than the kit's fanout limit of 8. The gate stays
# where it is placed, so a second level would hang its wire on a net high
# in the tree and delay every register below that net (tried: 3.02 ns).

# Input pins below a clock net, through the buffers whose cell names
# match the pattern: the registers, gates and macros that the net clocks
proc branch_sinks {net {through {^sg13g2_buf_}}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp $through [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc gate_latest {gate} {
    set latest 0.0
    foreach iterm [branch_sinks [[$gate findITerm GCLK] getNet]] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        if {$arrival > $latest} { set latest $arrival }
    }
    return $latest
}

# Registers that drive an output port, directly or through the port's
# buffer: the port budgets take them as their reference, so their gates
# stay where the builder put them. The loop filter, which the skew schedule
# also keeps at the mean, is not held here: its job gate clocks 20 of its
# 274 registers, so lifting that gate moves the group's mean by about
# 0.02 ns, and without the lift those 20 registers were the latest sinks
# of the core tree (2.757 ns in shift at the tree stage, attempt 4).
proc drives_port {gate} {
    foreach iterm [branch_sinks [[$gate findITerm GCLK] getNet]] {
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set data [$output getNet]
            if {[llength [$data getBTerms]]} { return 1 }
            foreach load [$data getITerms] {
                set buffer [$load getInst]
                if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
                set port_net [[$buffer findITerm X] getNet]
                if {$port_net ne "NULL" && [llength [$port_net getBTerms]]} { return 1 }
            }
        }
    }
    return 0
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc core_mean {block} {
    set sum 0.0
    set count 0
    foreach sink [clock_sinks $block] {
        lassign $sink tree name
        if {$tree ne "core"} continue
        set sum [expr {$sum + [get_property [sta::find_pin $name] arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# One level up: the gate's clock pin moves from its leaf net to the net
# ahead of the leaf buffer, if that net drives fewer than 8 pins; a leaf
# buffer left without loads goes. Returns 1 when the gate moved.
proc lift_gate {gate why} {
    set clock_iterm [$gate findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} { return 0 }
    set parent_net [[$leaf findITerm A] getNet]
    if {[input_count $parent_net] >= 8} { return 0 }
    disconnect_pin [$leaf_net getName] [$gate getName]/CLK
    connect_pin [$parent_net getName] [$gate getName]/CLK
    puts "Gate lift: [$gate getName] $why, from [$leaf_net getName] to [$parent_net getName]"
    if {[input_count $leaf_net] == 0} {
        set leaf_name [$leaf getName]
        disconnect_pin [$parent_net getName] $leaf_name/A
        delete_instance $leaf_name
        delete_net [$leaf_net getName]
    }
    return 1
}

set lifted 0
for {set round 0} {$round < $::env(DSYNC_GATE_LIFT_ROUNDS)} {incr round} {
    set target [expr {[core_mean $block] + $::env(DSYNC_GATE_LATE)}]
    set late {}
    foreach gate [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
        if {[clock_root [$gate findITerm CLK]] ne "core"} continue
        if {[drives_port $gate]} continue
        set latest [gate_latest $gate]
        if {$latest > $target} { lappend late [list $latest $gate] }
    }

    # Latest first, since the parent nets fill up
    set moved 0
    foreach entry [lsort -real -index 0 -decreasing $late] {
        lassign $entry latest gate
        incr moved [lift_gate $gate [format "latest %.3f ns (mean and margin %.3f)" $latest $target]]
    }
    estimate_parasitics -placement
    incr lifted $moved
    if {$moved == 0} break
}
puts "Gate lift: $lifted clock gates moved up the core tree"
