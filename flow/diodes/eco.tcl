# ECO of release 2.2 on the final database of release 2.1: antenna diodes
# at the SRAMs
#
# The abstract of an SRAM stops at its pins, so the flow's antenna repair
# sees neither the gates and metal behind an SRAM input nor the driver
# behind an SRAM output. This ECO puts one antenna diode beside each SRAM
# input that logic drives and one beside each gate that an SRAM output
# drives, places only the new cells, routes the nets that gain a diode
# again, and fills the rows. No cell of 2.1 is resized, moved or removed,
# fill aside. The stage of mk/eco.mk then times the result at sign-off's
# parasitics and repairs what misses there.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

proc fail {message} {
    utl::error FLW 980 $message
}

# Constraints of the flow, for the slack on placement estimates before and
# after the diodes, and for the SDC that the final report reads
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)/flow.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_SCRIPTS)/corner_slack.tcl
estimate_parasitics -placement
report_corner_slack "Release 2.1 database (placement estimates)"

set diode_master [[ord::get_db] findMaster $::env(DSYNC_DIODE_CELL)]
if {$diode_master eq "NULL"} { fail "no master $::env(DSYNC_DIODE_CELL)" }
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]
if {$diode_pin eq ""} { fail "$::env(DSYNC_DIODE_CELL) has no signal pin" }

proc is_diode {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc microns {value} {
    global dbu
    format %.2f [expr {$value / double($dbu)}]
}

# Rows of the core, for the row beside an SRAM edge
set rows {}
foreach row [$block getRows] {
    lappend rows [$row getBBox]
}
if {![llength $rows]} { fail "the database has no rows" }

# The row next to an SRAM pin: for a pin on the macro's lower edge the
# highest row below the macro that spans the pin's x, for a pin on its
# upper edge the lowest row above it. Returns the row's lower left corner
# with x at the pin.
proc row_beside {macro_box pin_box} {
    global rows
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] == [$macro_box yMin]} {
        set below 1
    } elseif {[$pin_box yMax] == [$macro_box yMax]} {
        set below 0
    } else {
        return ""
    }
    set best ""
    foreach box $rows {
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        if {$below && [$box yMax] <= [$macro_box yMin]} {
            set d [expr {[$macro_box yMin] - [$box yMax]}]
        } elseif {!$below && [$box yMin] >= [$macro_box yMax]} {
            set d [expr {[$box yMin] - [$macro_box yMax]}]
        } else {
            continue
        }
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d [$box yMin]] }
    }
    if {$best eq ""} { return "" }
    list $x [lindex $best 1]
}

# Tie cells: an input that a tie cell drives has the tie's output
# diffusion on its net from Metal1 up, which is what a diode would give it.
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
proc tied {net} {
    global tie_masters
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} { return 1 }
    }
    return 0
}

# Targets: {net point reason}, one for each SRAM input that logic drives
# and one for each gate on a net that an SRAM output drives
set targets {}
set macros 0
set tied_inputs 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
            if {[tied $net]} { incr tied_inputs; continue }
            set point [row_beside $macro_box [$iterm getBBox]]
            if {$point eq ""} { fail "$pin lies on neither the lower nor the upper edge of its SRAM, or has no row beside it" }
            lappend targets [list $net $point "input $pin"]
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                set gate [$sink getInst]
                if {$sink eq $iterm || ![$sink isInputSignal]} continue
                if {[[$gate getMaster] isBlock] || [is_diode $gate]} continue
                set box [$gate getBBox]
                lappend targets [list $net [list [$box xMax] [$box yMin]] \
                    "gate [$gate getName]/[[$sink getMTerm] getName] on $pin"]
            }
        }
    }
}
if {$macros != $::env(DSYNC_DIODE_MACROS)} {
    fail "found $macros SRAMs, not $::env(DSYNC_DIODE_MACROS)"
}
puts "ECO: [llength $targets] diodes for $macros SRAMs; $tied_inputs SRAM inputs driven by tie cells take none"

# Global routing state of the released wires, then the edits
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
remove_fillers
log_cmd global_route -start_incremental

set new_insts {}
set changed {}
set reasons {}
set index 0
foreach target $targets {
    lassign $target net point reason
    set name [format "sram_diode_%04d" $index]
    incr index
    if {[$block findInst $name] ne "NULL"} { fail "instance $name exists already" }
    set inst [odb::dbInst_create $block $diode_master $name]
    [$inst findITerm $diode_pin] connect $net
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    dict set changed [$net getName] 1
    dict set reasons $name "[$net getName] $reason"
}

# Only the diodes move in legalization: every other placed cell is locked
# around it and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set requested {}
foreach inst $new_insts { dict set requested [$inst getName] [$inst getLocation] }
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Distance of each diode from where it was asked for, in a list of the
# diodes with their nets and what they guard
set worst 0
set total 0
set bins {10 0 20 0 40 0 80 0 more 0}
set channel [open $eco_dir/diodes.txt w]
foreach inst $new_insts {
    lassign [dict get $requested [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set total [expr {$total + $d}]
    if {$d > $worst} { set worst $d; set worst_name [$inst getName] }
    foreach bin [dict keys $bins] {
        if {$bin eq "more" || $d <= $bin * $dbu} { dict incr bins $bin; break }
    }
    puts $channel "[$inst getName] [microns $d] [dict get $reasons [$inst getName]]"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply after global_connect"
        }
    }
}
close $channel
puts "ECO: diodes by distance from their asked places (um, at most): [join [lmap {bin count} $bins { string cat $bin ": " $count }] {, }]"
if {[llength $new_insts]} {
    puts "ECO: diodes legalized [microns [expr {$total / [llength $new_insts]}]] um from their asked places on average, at most [microns $worst] um ($worst_name)"
    if {$worst > round($::env(DSYNC_DIODE_REACH) * $dbu)} {
        fail "$worst_name lies [microns $worst] um from its asked place, beyond DSYNC_DIODE_REACH"
    }
}

# An SRAM input whose slew on placement estimates, diodes included, comes
# within DSYNC_DIODE_SLEW_AIM of the slow corner's limit of 0.5952 ns gets a
# buffer of its own beside the SRAM: it drives the net's SRAM pins and
# their diodes, and the old driver drives the buffer alone. Sign-off's
# extraction reads these pins later than the estimates do (0.602 ns
# against 0.557 ns on es_bank0's enables).
estimate_parasitics -placement
set slow_nets {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} { fail "no timing pin for [$iterm getName]" }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { fail "no slew at [$iterm getName]" }
        if {$slew > $::env(DSYNC_DIODE_SLEW_AIM)} {
            dict set slow_nets $name 1
            puts "ECO: [$iterm getName] on $name: slew [format %.3f $slew] ns on placement estimates"
        }
    }
}
set buffer_master $::env(DSYNC_DIODE_BUFFER)
set new_buffers {}
set index 0
foreach name [lsort [dict keys $slow_nets]] {
    set net [$block findNet $name]
    set loads {}
    set xs {}
    set ys {}
    set sram_iterm ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && $inst ni $new_insts} continue
        if {[[$inst getMaster] isBlock]} { set sram_iterm $iterm }
        lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$inst in $new_insts} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
    set y [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
    set buffer_name [format "sram_slew_buffer_%d" $index]
    set buffer_net [format "sram_slew_net_%d" $index]
    incr index
    log_cmd insert_buffer -buffer_cell $buffer_master -load_pins $loads -location [list $x $y] \
        -buffer_name $buffer_name -net_name $buffer_net
    # The SRAM pin's net is now the buffer's output; its driver is the
    # buffer, whose name the command may have numbered.
    set buffered_net [$sram_iterm getNet]
    set inst ""
    foreach iterm [$buffered_net getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$buffered_net eq $net || $inst eq "" || [[$inst getMaster] getName] ne $buffer_master} {
        fail "insert_buffer left [$sram_iterm getName] without a new $buffer_master"
    }
    lappend new_buffers $inst
    dict set changed [$buffered_net getName] 1
    puts "ECO: [$inst getName] drives the SRAM pins and diodes of $name on [$buffered_net getName]"
}
if {[llength $new_buffers]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_buffers} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    log_cmd detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    estimate_parasitics -placement
}
report_corner_slack "With the diodes (placement estimates)"

# Nets that gained a diode lose their wires and are routed again, so that
# each diode joins its net on the lowest layers next to the pin.
set rerouted {}
foreach name [lsort [dict keys $changed]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
# The clock trunk nets under the rule of flow/clock_roots.tcl are routed
# again from their guides as well, as in the ECOs of releases 1.1 and 2.1:
# read back by the detailed router, their wires left drivers without
# parasitics in extraction.
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || $rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend rerouted [$net getName]
    }
}
set channel [open $eco_dir/rerouted_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
puts "ECO: [llength $rerouted] nets routed again"
log_cmd global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

set_propagated_clock [all_clocks]
set route_args [list -output_drc $eco_dir/route_drc.rpt -output_maze $eco_dir/maze.log \
    -or_seed 1 -verbose 1 -drc_report_iter_step 5]
log_cmd detailed_route {*}$route_args

# Antenna repair of the flow on the new wires, as after the flow's own
# detailed route
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $eco_dir/antennas.log
if {[catch {design_is_routed -verbose} routed]} {
    puts $::errorInfo
    fail "the routing check stopped: $routed"
}
if {!$routed} { fail "the ECO left unrouted nets" }

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_0_diodes.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_diodes.sdc
