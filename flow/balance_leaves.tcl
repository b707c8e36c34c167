# Leaf balancing after the tree

# The tree builder balances a gated branch against a free one only
# coarsely, and with our own trunk it leaves them unbalanced: on the core
# tree the SRAM clock pins came out 0.4 ns ahead of the registers, and on
# the line tree the free registers 0.5 ns ahead of the gated FIFO words.
# We pad each leaf net whose sinks arrive early with one buffer ahead of
# those sinks, and repeat until every leaf is within the tolerance of its
# tree's mean arrival. Arrivals are the late ones, so the slow corner sets
# the padding.
source $::env(PROJECT_ROOT)/scripts/clock_sinks.tcl
set pad_master $::env(DSYNC_PAD_CELL)
set tolerance $::env(DSYNC_PAD_TOLERANCE)
set block [ord::get_db_block]

for {set round 1} {$round <= $::env(DSYNC_PAD_ROUNDS)} {incr round} {
    # Sinks by tree and by leaf net
    set leaves [dict create]
    set sums [dict create]
    set counts [dict create]
    foreach sink [clock_sinks $block] {
        lassign $sink tree name
        if {$tree eq ""} continue
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        lassign [split $name /] inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        dict lappend leaves [list $tree [$net getName]] [list $name $arrival]
        if {![dict exists $sums $tree]} { dict set sums $tree 0.0 }
        dict set sums $tree [expr {[dict get $sums $tree] + $arrival}]
        dict incr counts $tree
    }

    set padded 0
    dict for {key entries} $leaves {
        lassign $key tree net_name
        set mean [expr {[dict get $sums $tree] / [dict get $counts $tree]}]
        set sum 0.0
        foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
        if {$sum / [llength $entries] >= $mean - $tolerance} continue
        set pins [lmap entry $entries {sta::find_pin [lindex $entry 0]}]
        insert_buffer -buffer_cell $pad_master -load_pins $pins \
            -buffer_name clock_pad_${round}_$padded -net_name clock_pad_net_${round}_$padded
        incr padded
    }
    puts "Leaf balancing, round $round: $padded leaf nets padded"
    if {!$padded} break
    estimate_parasitics -placement
}
