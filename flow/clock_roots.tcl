# Clock roots: each clock mux right behind its clock pin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_mux {block pattern} {
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { return $inst }
    }
    utl::error FLW 931 "no clock mux matching $pattern"
}

# A row's height from the pin, on the core side
proc put_behind {inst bterm core dbu} {
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - [$master getWidth] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - [$master getHeight] - 2 * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "  %-28s at (%.2f %.2f), pin %s" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$bterm getName]]
}

puts "Clock roots"
put_behind [find_mux $block {u_core_clock_mux}] [$block findBTerm clk_core] $core $dbu
put_behind [find_mux $block {u_line_clock_mux}] [$block findBTerm clk_line] $core $dbu
detailed_placement
