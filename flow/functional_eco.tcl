# Functional ECO on the routed database of the last release
#
# scripts/eco_cones.py has compared the released and the patched netlist
# and written the cones of the changed register inputs (ECO_CONES). Here
# the cones are copied into the routed database with new names, the
# changed inputs are moved onto them, new registers join the clock tree
# and a scan chain beside their neighbours, and logic that drives nothing
# any more is removed. Only new and resized cells are placed; every other
# cell of the release stays where it is. Nets whose pins changed lose their
# wires and are routed globally again, every other net keeps its wires and
# guides, and the stock detailed-route and fill stages of the ECO's flow
# variant follow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
source $::env(ECO_CONES)

proc fail {message} {
    utl::error FLW 960 $message
}

# The database escapes the brackets of bus bits in names
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![$master isSequential]}
}

proc is_diode {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

# Loads of a net, antenna diodes aside
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr count }
    }
    return $count
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [load_count $net] > 0} { return 0 }
    }
    return 1
}

proc net_pins {net} {
    lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# The release as it stands
set start_master {}
set start_place {}
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set idle_before {}
foreach inst [$block getInsts] {
    if {[is_logic $inst] && [drives_nothing $inst]} { lappend idle_before [$inst getName] }
}
puts "ECO: [llength $idle_before] logic cells of the release drive nothing"

log_cmd remove_fillers
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
# Global routing as in the flow: Metal2 to Metal5, and the capacity that
# the flow leaves on each layer. Without them, detailed routing of the
# incremental route still had about 14,800 violations late in its second
# pass (runs/eco-02-clear-alarms.rst).
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
log_cmd global_route -start_incremental

# Nets of the patched netlist
set new_nets {}
proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block "eco_$name"]
        if {$net eq "NULL"} { fail "net eco_$name exists already" }
        dict set new_nets $name $net
    }
    dict get $new_nets $name
}

proc db_net {reference} {
    global block
    lassign $reference kind name pin
    switch -- $kind {
        new { return [new_net $name] }
        register - gate - macro {
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "no net on $name/$pin" }
            return [$iterm getNet]
        }
        port {
            # Logic reads an input through its port buffer
            set net [[$block findBTerm $name] getNet]
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ![is_diode [$iterm getInst]] ? $iterm : [continue]} }]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} {
                    foreach iterm [$buffer getITerms] {
                        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
                    }
                }
            }
            return $net
        }
        default { fail "unknown reference $reference" }
    }
}

proc connect {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    $iterm connect [db_net $reference]
}

# New registers, as scan flip-flops
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master pins
    regsub {^sg13g2_df} $master sg13g2_sdf scan_master
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
    if {$inst eq "NULL"} { fail "cannot create $name" }
    lappend new_registers [list $inst $pins]
}

# Cones
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_$name"]
    if {$inst eq "NULL"} { fail "cannot create eco_$name" }
    lappend new_cells $inst
}
foreach entry $new_registers {
    lassign $entry inst pins
    foreach pin $pins {
        if {[lindex $pin 1] ne "like"} { connect $inst [lindex $pin 0] [lrange $pin 1 end] }
    }
}
foreach entry $eco_cells inst $new_cells {
    foreach pin [lindex $entry 2] {
        connect $inst [lindex $pin 0] [lrange $pin 1 end]
    }
}

# Changed register inputs move onto the new cones
foreach root $eco_roots {
    lassign $root kind owner pin
    if {$kind ne "register"} { fail "a changed $kind input is not handled: $owner $pin" }
    set iterm [[find_inst $owner] findITerm $pin]
    $iterm disconnect
    $iterm connect [db_net [lrange $root 3 end]]
}
puts "ECO: [llength $new_cells] cells and [llength $new_registers] registers added, [llength $eco_roots] register inputs moved"

# Places: each new cell starts at the centre of the placed cells that it
# connects, in a few rounds so that cells among new cells follow their
# neighbours. The global placer then spreads the new cells alone, with
# every other cell locked. On the centres alone, the decode of the clear's
# entry sat halfway between the decoder and the alarm registers and drove
# 128 wires across the core (1.56 million um of placed wirelength after
# repair, against 1.41 million with the placer).
proc centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
set movable [concat $new_cells [lmap entry $new_registers { lindex $entry 0 }]]
for {set round 0} {$round < 4} {incr round} {
    set next $placed
    foreach inst $movable {
        set point [centre $inst $placed]
        if {![llength $point]} continue
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        dict set next [$inst getName] 1
    }
    set placed $next
}
foreach inst $movable {
    if {![$inst isPlaced]} { fail "[$inst getName] has no placed neighbour" }
}

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
log_cmd global_placement -skip_initial_place -skip_io -density $::env(PLACE_DENSITY)
foreach inst $held { $inst setPlacementStatus PLACED }

# Clock, reset and scan of new registers, from the nearest register that
# shares the clock and the reset in the patched netlist
proc nearest {inst names} {
    global block
    lassign [$inst getLocation] x y
    set best ""
    set distance Inf
    foreach name $names {
        set other [$block findInst [db_name $name]]
        if {$other eq "NULL"} continue
        lassign [$other getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $other
        }
    }
    if {$best eq ""} { fail "no register like [$inst getName]" }
    return $best
}

# Scan successor of a register: the scan input that its output reaches,
# straight or through buffers and delay cells of hold repair
proc scan_successor {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
            set cell [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return ""
}

foreach entry $new_registers {
    lassign $entry inst pins
    foreach pin $pins {
        lassign $pin name kind like
        if {$kind ne "like"} continue
        # The kit's fanout limit of 8 holds on clock nets too, so the
        # register joins a leaf of the tree that has room.
        if {$name eq "CLK"} {
            set like [lmap other $like {
                set register [$block findInst [db_name $other]]
                if {$register eq "NULL"} continue
                expr {[load_count [[$register findITerm CLK] getNet]] < 8 ? $other : [continue]}
            }]
        }
        set neighbour [nearest $inst $like]
        [$inst findITerm $name] connect [[$neighbour findITerm $name] getNet]
        if {$name eq "CLK"} { set clock_neighbours $like }
    }
    # The new register follows, in that register's chain, the nearest one of
    # its clock in its own module. The nearest of any module could be the
    # first stage of a reset synchronizer, whose output must feed nothing
    # but the second stage.
    regsub {\.[^.]*$} [$inst getName] {} module
    set candidates [lsearch -all -inline -glob $clock_neighbours "$module.*"]
    if {![llength $candidates]} { set candidates $clock_neighbours }
    while {1} {
        set neighbour [nearest $inst $candidates]
        set successor [scan_successor $neighbour]
        if {$successor ne ""} break
        set candidates [lsearch -all -inline -not -exact $candidates [$neighbour getName]]
    }
    [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    set scan_net [$successor getNet]
    $successor disconnect
    [$inst findITerm SCD] connect $scan_net
    $successor connect [[$inst findITerm Q] getNet]
    puts "ECO: [$inst getName] clocked and chained after [$neighbour getName], before [[$successor getInst] getName]"
}

# Legalisation with every unchanged cell of the release held in place
proc legalise {} {
    global block start_master
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    log_cmd detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    log_cmd check_placement -verbose
}
legalise

# Nets whose pins differ from the release's
proc changed_nets {} {
    global block pins_before
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# Clock pads of the SRAMs. Each pair of DSYNC_ECO_CLOCK_PADS (mk/release.mk
# gives the reason) names a buffer of the leaf padding of
# flow/balance_leaves.tcl and the master of the same size that takes its
# place. Its nets are routed again.
set clock_pads {}
set pad_nets {}
foreach {name master_name} $::env(DSYNC_ECO_CLOCK_PADS) {
    if {![string match clock_pad_* $name]} { fail "$name is not a clock pad" }
    set inst [find_inst $name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        fail "$master_name is not of the size of [$old getName]"
    }
    if {![$inst swapMaster $master]} { fail "$name did not take $master_name" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend pad_nets $net }
    }
    lappend clock_pads $name
    puts "ECO: clock pad $name from [$old getName] to $master_name"
}

# Repair on placement parasitics. The cones come from synthesis without
# buffers, so a decoded clear or visit drives 256 alarm inputs from one
# gate. repair_design buffers and sizes them with the flow's margins, and
# repair_timing then works on what still misses setup.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)/flow.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_SCRIPTS)/corner_slack.tcl
estimate_parasitics -placement
report_corner_slack "Functional ECO placed, before repair (placement parasitics)"
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# The ECO's own nets again, with a capacitance margin of 40%. Their
# placement estimates run light against sign-off's extraction: in attempt
# 6, the net of u_in_port.u_decoder.command_slot[6], which crosses the core
# to the clear's decode, read 224 fF here, under the 240 fF that the flow's
# margin of 20% allows, and 300.3 fF at sign-off against the kit's 300. On
# the changed nets over 50 fF, the routed wire capacitance came to 1.15
# times the nominal placement estimate at the median and 1.73 times at
# most; 40% on this corner's estimate, which is 11% over nominal, keeps
# such a net under the limit. Every other net is held by dont_touch, so
# that the repair adds buffers on the ECO's nets and sizes no cell of the
# release.
set eco_cap_margin 40
set held {}
set changed_names {}
foreach net [changed_nets] { dict set changed_names [$net getName] 1 }
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $changed_names [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}
puts "ECO: [dict size $changed_names] changed nets repaired at a capacitance margin of $eco_cap_margin%, [llength $held] nets held"
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $eco_cap_margin
foreach net $held { $net setDoNotTouch 0 }
report_corner_slack "Functional ECO after repair (placement parasitics)"
legalise

# Nets whose pins changed lose their wires and are routed globally again;
# every other net keeps its detailed wiring and its guides.
foreach net [concat [changed_nets] $pad_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The trunk nets under the rule of flow/clock_roots.tcl are routed again
# from their guides too. Where their wires were kept, the detailed router
# read them back so that extraction left six of them without parasitics.
# Routing every net of the tree again gave the same arrivals as routing
# only these nine (attempts 5 and 6).
set trunk 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || $rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr trunk
    }
}
puts "ECO: $trunk clock trunk nets routed again"
log_cmd global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# Logic that now drives nothing, and the diodes on its nets. They go after
# the incremental route, because global_route -end_incremental crashed on
# a net destroyed while it was open (a known fault of the router). The
# nets that they leave keep their guides and are routed again in detail.
set idle_before [lsort $idle_before]
set removed {}
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {[is_logic $inst] && [lsearch -sorted $idle_before [$inst getName]] < 0 && [drives_nothing $inst]} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        lappend removed [$inst getName]
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[$net isSpecial]} continue
            if {[load_count $net] == 0} {
                foreach iterm [$net getITerms] {
                    if {[is_diode [$iterm getInst]]} {
                        lappend removed [[$iterm getInst] getName]
                        odb::dbInst_destroy [$iterm getInst]
                    }
                }
            }
        }
    }
}
set emptied 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "ECO: [llength $removed] cells removed, $emptied nets left empty and removed"

# Records of the change
set rerouted [lsort -unique [concat [lmap net [changed_nets] { $net getName }] [lmap net $pad_nets { $net getName }]]]
foreach net [changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added [lmap inst [$block getInsts] { expr {[dict exists $start_master [$inst getName]] ? [continue] : [$inst getName]} }]
foreach {file names} [list added_cells.txt $added removed_cells.txt $removed rerouted_nets.txt $rerouted \
        clock_pads.txt $clock_pads] {
    set channel [open $eco_dir/$file w]
    puts $channel [join [lsort $names] \n]
    close $channel
}
puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets with new or changed pins"

# Slack on placement parasitics for the gate ahead of detailed routing; the
# incremental route leaves no global-route parasitics to estimate from.
estimate_parasitics -placement
report_corner_slack "Functional ECO at global route (placement parasitics)"
write_route_gate_slack

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
