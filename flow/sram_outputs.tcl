# SRAM outputs with a distant load

# The macros allow 64 fF on an output. Sign-off's extraction read 67 fF on
# a 270 um read-data net that placement estimated at 49 fF, and repair does
# not hold a macro pin to a tighter limit from the SDC. So every SRAM
# output whose farthest load lies more than DSYNC_SRAM_REACH um away gets a
# buffer DSYNC_SRAM_OFFSET um from the pin, just outside the macro's
# pin-edge keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(DSYNC_SRAM_REACH) * $dbu}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set toward [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? -1 : 1}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set farthest 0
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [$load getAvgXY] found load_x load_y
            set farthest [expr {max($farthest, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
            lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
        if {$farthest <= $reach} continue
        set x [expr {$pin_x / double($dbu)}]
        set y [expr {($pin_y + $toward * $::env(DSYNC_SRAM_OFFSET) * $dbu) / double($dbu)}]
        insert_buffer -buffer_cell $::env(DSYNC_SRAM_BUFFER) -load_pins $loads -location [list $x $y] \
            -buffer_name sram_output_$buffered -net_name sram_output_net_$buffered
        incr buffered
    }
}
puts "SRAM outputs: $buffered nets with a load beyond $::env(DSYNC_SRAM_REACH) um buffered at the macro"
