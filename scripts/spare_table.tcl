# Table of the spare-cell islands and the spares in use in a final database: openroad -exit scripts/spare_table.tcl
# with CHECK_DB set, and SPARE_TABLE for the reStructuredText file (default runs/spare_cells.rst)

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file isfile $database]} {
    fail "cannot read the database '$database' (CHECK_DB)"
}
set table $root/runs/spare_cells.rst
if {[info exists ::env(SPARE_TABLE)] && $::env(SPARE_TABLE) ne ""} {
    set table [file normalize $::env(SPARE_TABLE)]
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $root/scripts/clock_sinks.tcl

proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# A spare is unused while every input hangs on a tie cell and every
# output is open, or for a tie cell, drives only spare cells.
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![tie_driven $iterm]} { return 0 }
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} { return 0 }
        }
    }
    return 1
}

# Islands
set islands [dict create]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend islands $island $inst
}
if {![dict size $islands]} {
    fail "no spare cells (instances named spare_ and a number) in [file tail $database]"
}

# Where each island stands: in the middle band where SRAMs lie both north
# and south of it or where it lies between the two rows, otherwise in the
# channel of the row that it reaches into
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend srams $box
    if {[$box yMin] + [$box yMax] < 2 * $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
proc region {srams band_bottom band_top x0 y0 x1 y1} {
    set north 0
    set south 0
    foreach box $srams {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        if {[$box yMin] >= $y1} { set north 1 }
        if {[$box yMax] <= $y0} { set south 1 }
    }
    if {$north && $south} { return "middle band" }
    if {$y1 > $band_top} { return "input channel" }
    if {$y0 < $band_bottom} { return "output channel" }
    return "middle band"
}

set rows {}
set centres {}
set unused_cells 0
set spare_cells 0
set used_rows {}
foreach island [lsort -dictionary [dict keys $islands]] {
    set members [dict get $islands $island]
    set x0 ""
    foreach inst $members {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set free [llength [lmap inst $members { if {![unused $inst]} continue; set inst }]]
    foreach inst [lsort -dictionary -index 0 [lmap inst $members {list [$inst getName] $inst}]] {
        lassign $inst name inst
        if {[unused $inst]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [[$iterm getNet] getName] }
        }
        set clock [$inst findITerm CLK]
        set tree [expr {$clock eq "NULL" ? "" : [clock_root $clock]}]
        lappend used_rows [list $name [[$inst getMaster] getName] $output [expr {$tree eq "" ? "" : "clk_$tree"}]]
    }
    incr unused_cells $free
    incr spare_cells [llength $members]
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    lappend centres [list $cx $cy]
    lappend rows [list $island [format %.2f [expr {$cx / double($dbu)}]] [format %.2f [expr {$cy / double($dbu)}]] \
        [region $srams $band_bottom $band_top $x0 $y0 $x1 $y1] [llength $members] $free]
}

# Reach: the farthest point of any row, 10 um apart along it, from its
# nearest island centre, in Manhattan distance
set step [expr {10 * $dbu}]
set reach 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set points {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend points $x }
    lappend points [$box xMax]
    foreach x $points {
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest [list $x $y]
        }
    }
}

set lines {}
lappend lines ".. Generated by scripts/spare_table.tcl from [file tail $database]. Do not edit." ""
lappend lines "Spare cells" "===========" ""
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - island" "     - x (um)" "     - y (um)" "     - region" "     - cells" "     - unused"
foreach row $rows {
    lassign $row island x y where count free
    lappend lines "   * - ``$island``" "     - $x" "     - $y" "     - $where" "     - $count" "     - $free"
}
lappend lines "" "The position is the centre of the island's cells." ""
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - figure" "     - value"
foreach {label value} [list \
    "islands" [dict size $islands] \
    "spare cells, unused" "$spare_cells, $unused_cells" \
    "spare-cell area" [format "%.0f um2" $spare_area] \
    "share of the other standard cells" [format "%.2f%% of %.0f um2" [expr {100.0 * $spare_area / $cell_area}] $cell_area] \
    "farthest row point from an island centre" [format "%.1f um (Manhattan), at (%.2f, %.2f) um" \
        [expr {$reach / double($dbu)}] [expr {[lindex $farthest 0] / double($dbu)}] [expr {[lindex $farthest 1] / double($dbu)}]]] {
    lappend lines "   * - $label" "     - $value"
}
if {[llength $used_rows]} {
    lappend lines "" "Used spare cells" "----------------" ""
    lappend lines "A spare is used once an input leaves its tie cells or an output drives a cell that is not a spare." ""
    lappend lines ".. list-table::" "   :header-rows: 1" ""
    lappend lines "   * - cell" "     - type" "     - output net" "     - clock"
    foreach row $used_rows {
        lassign $row name master output clock
        lappend lines "   * - ``$name``" "     - ``$master``" \
            [expr {$output eq "" ? "     -" : "     - ``$output``"}] [expr {$clock eq "" ? "     -" : "     - ``$clock``"}]
    }
}
set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [format "ok    %d islands, %d spare cells (%d unused), %.0f um2, farthest row point %.1f um from an island; wrote %s" \
    [dict size $islands] $spare_cells $unused_cells $spare_area [expr {$reach / double($dbu)}] $table]
foreach row $used_rows {
    puts "      used: [join [lsearch -all -inline -not -exact $row {}] {, }]"
}
exit 0
