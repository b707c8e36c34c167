# Hold-buffer area against the budget: openroad -exit scripts/hold_buffers.tcl
# with CHECK_DB set, and HOLD_TABLE to write the table for runs/

# A hold buffer is any cell that a hold step of the flow inserted, and each
# step gives its cells a name of its own (hold_steps below). The resizer's
# hold repair names its cells "hold" and a number; it runs after the tree
# and again after global routing, with its merged constraints (func with
# clk_scan added and the test controls free), at the slow and fast corners
# in one session, and in the ECOs. The power flow puts delay cells on the
# short branches of endpoints with little setup slack before that repair,
# and names them "branch_hold_" and a number. The fast corner binds, so
# these are the fast corner's hold buffers. The budget is 8% of the
# standard-cell area of the same database, physical-only cells left out.
#
# A delay cell of the kit (sg13g2_dly*) outside the spare islands must
# belong to a step of hold_steps or other_steps, so that a step added later
# cannot leave its cells out of the count: the script fails on any other.
set budget_pct 8.0

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file isfile $database]} {
    puts "FAIL  cannot read the database '$database' (CHECK_DB)"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  no block in $database"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Steps that insert cells, by the names that they give them: a pattern, and
# the step's name in the table
set hold_steps {
    {^hold[0-9]+$}         "hold repair"
    {^branch_hold_[0-9]+$} "short-branch hold step"
}
# Steps that may insert delay cells for another purpose: leaf balancing of
# the clock tree pads early leaves, and the ECO of release 1.1 made one
# such pad a delay cell.
set other_steps {
    {^clock_pad_[0-9]+_[0-9]+$} "leaf balancing of the clock tree"
}
proc step_of {name steps} {
    foreach {pattern step} $steps {
        if {[regexp $pattern $name]} { return $step }
    }
    return ""
}

# What a hold buffer protects: the timing endpoints that it reaches
# through further hold buffers and logic, and the modes in which they have
# a hold check. In shift, scan_en selects every register's scan input, so
# a register's data input is checked only in func.
proc hold_loads {inst} {
    set kinds {}
    set seen [dict create]
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { lappend kinds "output port" }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend kinds "SRAM input"
            } elseif {[string match sg13g2_sdf* $name]} {
                lappend kinds [dict get {SCD "register scan input" D "register data input"
                    RESET_B "register reset" SCE "register scan enable"} $pin]
            } elseif {[string match sg13g2_*gcp* $name]} {
                lappend kinds "clock-gate enable"
            } elseif {![dict exists $seen [$load getName]]} {
                dict set seen [$load getName] 1
                foreach other [$load getITerms] {
                    if {[$other isOutputSignal]} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return [lsort -unique $kinds]
}
set load_modes {
    "register scan input" shift
    "register data input" func
    "register reset" func
    "register scan enable" {func shift}
    "clock-gate enable" func
    "SRAM input" {func shift}
    "output port" {func shift}
}

# Spare cells are left out of the standard-cell area, since they serve no
# path until a metal change takes them into use. A spare is in use once an
# input leaves its tie cells or an output drives a cell that is not a spare.
proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc used {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![tie_driven $iterm]} { return 1 }
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach load [$net getITerms] {
            if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} { return 1 }
        }
    }
    return 0
}
set cell_area 0.0
set spare_area 0.0
set used_area 0.0
set used_cells 0
set hold_area 0.0
set hold_cells 0
set masters [dict create]
set stray {}
set counts [dict create]
set loads [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        if {![used $inst]} {
            set spare_area [expr {$spare_area + $area}]
            continue
        }
        set used_area [expr {$used_area + $area}]
        incr used_cells
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    set step [step_of $name $hold_steps]
    if {$step eq ""} {
        if {[string match sg13g2_dly* [$master getName]] && ![string match spare_* $name]
            && [step_of $name $other_steps] eq ""} {
            lappend stray "$name ([$master getName])"
        }
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr masters "$step, [$master getName]"
    set kinds [hold_loads $inst]
    set modes [lsort -unique [concat {*}[lmap kind $kinds {dict get $load_modes $kind}]]]
    set key [expr {[llength $modes] ? [join $modes " and "] : "none"}]
    dict incr counts $key
    dict lappend loads $key {*}$kinds
}
if {$cell_area <= 0} {
    puts "FAIL  no standard cells in $database"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

puts "Hold buffers in [file tail $database]"
dict for {name count} $masters {
    puts [format "      %-52s %5d" $name $count]
}
dict for {modes count} $counts {
    puts [format "      %-14s %5d  before %s" $modes $count [join [lsort -unique [dict get $loads $modes]] ", "]]
}
if {[llength $stray]} {
    puts "FAIL  [llength $stray] delay cells outside the spare islands with the name of no listed step:"
    foreach cell [lrange $stray 0 19] { puts "      $cell" }
    exit 1
}
if {!$hold_cells} {
    puts "FAIL  no hold buffer (no cell with the name of a hold step) in [file tail $database]"
    exit 1
}
if {$used_cells} {
    puts [format "      %d used spare cells, %.0f um2, counted in the standard-cell area" $used_cells $used_area]
    puts [format "      unused spare cells, %.0f um2, left out of the standard-cell area" $spare_area]
} elseif {$spare_area > 0} {
    puts [format "      spare cells, %.0f um2, left out of the standard-cell area" $spare_area]
}
set verdict [expr {$share <= $budget_pct ? "ok  " : "FAIL"}]
puts [format "%s  %d hold buffers, %.0f um2, %.2f%% of %.0f um2 of standard cells (budget %.0f%%)" \
    $verdict $hold_cells $hold_area $share $cell_area $budget_pct]

if {[info exists ::env(HOLD_TABLE)] && $::env(HOLD_TABLE) ne ""} {
    set lines {}
    lappend lines ".. Generated by scripts/hold_buffers.tcl. Do not edit." ""
    lappend lines "Hold-buffer area" "================" ""
    lappend lines "Counted in [file tail $database]. A hold buffer is any cell that a hold step inserted.\
The resizer's hold repair names its cells ``hold`` and a number. It runs after the tree and again after\
global routing, with 100 ps of margin, at the slow and fast corners in one session, and against its merged\
constraints: mode func with ``clk_scan`` added and the test controls left free, so that func and shift are\
repaired together. In the power flow the short-branch hold step comes before it and names its delay cells\
``branch_hold_`` and a number. The fast corner binds, so every buffer counted here is one of the fast\
corner's. Every delay cell outside the spare islands belongs to one of these steps or to the clock tree's\
leaf balancing." ""
    lappend lines ".. list-table::" "   :header-rows: 1" ""
    lappend lines "   * - figure" "     - value"
    lappend lines "   * - corner" "     - fast (1.32 V, -40 C for the cells, -55 C for the SRAMs)"
    lappend lines "   * - modes repaired" "     - func and shift, in one repair"
    dict for {name count} $masters {
        lappend lines "   * - hold buffers, $name" "     - $count"
    }
    foreach {label value} [list \
        "hold buffers, all steps" $hold_cells \
        "hold-buffer area" [format "%.0f um2" $hold_area] \
        [expr {$used_cells ? "standard-cell area, fill, taps, antenna and unused spare cells left out"
            : $spare_area > 0 ? "standard-cell area, fill, taps, antenna and spare cells left out"
            : "standard-cell area, fill, taps and antenna cells left out"}] [format "%.0f um2" $cell_area] \
        "share" [format "%.2f%%" $share] \
        "budget" [format "%.0f%%" $budget_pct]] {
        lappend lines "   * - $label" "     - $value"
    }
    if {$used_cells} {
        lappend lines "   * - used spare cells, in the standard-cell area" [format "     - %d, %.0f um2" $used_cells $used_area]
    }
    lappend lines "" "Each hold buffer serves the hold checks of the endpoints that it reaches through further\
hold buffers and logic. A register's data input is checked only in func, and its scan input only in shift." ""
    lappend lines ".. list-table::" "   :header-rows: 1" ""
    lappend lines "   * - modes served" "     - endpoints" "     - hold buffers"
    dict for {modes count} $counts {
        lappend lines "   * - $modes" "     - [join [lsort -unique [dict get $loads $modes]] {, }]" "     - $count"
    }
    lappend lines "" [expr {$share <= $budget_pct ? "The hold buffers are within the budget." : "The hold buffers exceed the budget."}]
    set channel [open $::env(HOLD_TABLE) w]
    puts $channel [join $lines \n]
    close $channel
}
exit [expr {$share <= $budget_pct ? 0 : 1}]
