# Metal-only ECO of release 2.1 on the final database of release 2.0
#
# The FIFO overflow handshake of the patched RTL is built from spare cells
# of 2.0. No cell is added, removed, resized or moved: spare gates and
# flip-flops are connected to new nets, and existing nets gain or lose
# pins. Objects are found by query and every assumption about the netlist
# is checked, so that a different 2.0 database stops the ECO.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

proc fail {message} {
    utl::error FLW 970 $message
}

proc find_inst {pattern {sequential 0}} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && (!$sequential || [[$inst getMaster] isSequential])} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        fail "expected one instance matching $pattern, found [llength $found]"
    }
    return [$block findInst [lindex $found 0]]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $name" }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$name is not connected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend result $iterm }
    }
    return $result
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {point} {
    global dbu
    format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}

proc is_clock_gate {inst} {
    string match *lgcp* [[$inst getMaster] getName]
}

# Clock domain of a net on a tree: walk up through buffers, inverters and
# clock gates to the wrapper's clock mux. Returns {domain gated}.
proc clock_source {net} {
    set gated 0
    for {set level 0} {$level < 40} {incr level} {
        set iterm [driver $net]
        if {$iterm eq ""} { return [list none $gated] }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match u_core_clock_mux* $name]} { return [list core $gated] }
        if {[string match u_line_clock_mux* $name]} { return [list line $gated] }
        if {[is_clock_gate $inst]} {
            set gated 1
            set net [pin_net $inst CLK]
            continue
        }
        set inputs [lmap input [$inst getITerms] {
            expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [$input getNet] : [continue]}
        }]
        if {[llength $inputs] != 1} { return [list none $gated] }
        set net [lindex $inputs 0]
    }
    return [list none $gated]
}

# Nets of the start database with wires or vias above Metal3, read from
# its DEF. With ECO_HOLD_UPPER set, the ECO connects only to nets without
# them where it has a choice, since a net whose pins change is routed
# again and loses its old wires.
set hold_upper [expr {[info exists ::env(ECO_HOLD_UPPER)] && $::env(ECO_HOLD_UPPER)}]
set upper_nets {}
set channel [open $::env(ECO_START_DEF)]
set in_nets 0
set current ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set current $name }
    if {$current ne "" && [regexp {\m(Metal4|Metal5|Via3\w*|Via4\w*|TopVia\w*)\M} $line]} {
        dict set upper_nets $current 1
    }
}
close $channel
if {!$in_nets} { fail "no NETS section in $::env(ECO_START_DEF)" }
puts "ECO: [dict size $upper_nets] nets of the start database reach above Metal3"

proc usable {net} {
    global hold_upper upper_nets
    expr {!$hold_upper || ![dict exists $upper_nets [$net getName]]}
}

# Spare islands
set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d\d)_flop$} [$inst getName] -> prefix]} {
        lappend islands $prefix
    }
}
if {[llength $islands] < 5} { fail "only [llength $islands] spare islands" }
set used_islands {}

proc island_centre {prefix} {
    global block
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            lassign [centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc take_island {anchor} {
    global islands used_islands
    set best ""
    foreach prefix $islands {
        if {$prefix in $used_islands} continue
        set flop [find_inst ${prefix}_flop]
        if {[[pin_net $flop CLK] getName] ne "${prefix}_low_0"} {
            fail "$prefix is not an unused island"
        }
        set d [distance $anchor [island_centre $prefix]]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $prefix] }
    }
    if {$best eq ""} { fail "no spare island left" }
    lappend used_islands [lindex $best 1]
    return [lindex $best 1]
}

# Spare gates are dont_touch, so that repair leaves them alone. They are
# freed to be connected and held again afterwards.
set freed {}
proc cell {prefix role} {
    global freed
    set inst [find_inst ${prefix}_$role]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend freed $inst
    }
    return $inst
}

# Cells of the released logic
set flag [find_inst {u_in_port.u_line_input.overflow$*} 1]
set flag_q [pin_net $flag Q]
set flag_d [pin_net $flag D]
set sync_q [find_inst {u_in_port.u_overflow_sync.q$*} 1]
set alarm_net [pin_net $sync_q Q]
set clear [pin_net [find_inst {u_in_port.u_decoder.clear_alarms$*} 1] Q]
set line_active [pin_net [find_inst {u_core_line_reset_sync.q$*} 1] Q]

# The flag's next state: a21oi of the reset, the flag and the overflowing push
set flag_logic [[driver $flag_d] getInst]
if {[[$flag_logic getMaster] getName] ne "sg13g2_a21oi_1"} {
    fail "the FIFO overflow flag's D is driven by [[$flag_logic getMaster] getName], not an a21oi"
}
set reset_active [pin_net $flag_logic B1]
set no_overflow ""
foreach name {A1 A2} {
    set net [pin_net $flag_logic $name]
    set source [[driver $net] getInst]
    if {[string match *inv* [[$source getMaster] getName]] && [pin_net $source A] eq $flag_q} continue
    set no_overflow $net
}
if {$no_overflow eq ""} { fail "no net of the overflowing push at the flag's next state" }
puts "ECO: flag [$flag_d getName] = a21oi(A=[$no_overflow getName], flag inverted, B1=[$reset_active getName])"

# Scan links that the new flip-flops join
proc scan_load {net} {
    set found {}
    foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
    }
    if {[llength $found] != 1} { fail "[$net getName] drives [llength $found] scan inputs" }
    return [lindex $found 0]
}
set flag_next_scan [scan_load $flag_q]
set sync_next_scan [scan_load $alarm_net]

# Islands, nearest first: the line side next to the flag, the acknowledge
# next to the core's synchronizer, the alarm next to the clear command
set pending_island [take_island [centre $flag]]
set seen_island [take_island [centre $sync_q]]
set ack1_island [take_island [island_centre $pending_island]]
set ack2_island [take_island [island_centre $ack1_island]]
set alarm_island [take_island [centre [[driver $clear] getInst]]]
foreach {role prefix} [list pending $pending_island seen $seen_island ack1 $ack1_island \
        ack2 $ack2_island alarm $alarm_island] {
    puts "ECO: $role on $prefix at [microns [island_centre $prefix]] um"
}

# Taps of the clear command and of the line reset as the core sees it:
# the net itself or a copy behind buffers, or behind one inverter where the
# logic can take either polarity, nearest to the alarm's island
proc copies {net polarity inverted_too} {
    set result [list [list $net $polarity]]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
        }
        if {$output eq ""} continue
        if {[string match sg13g2_buf_* $master]} {
            lappend result {*}[copies $output $polarity $inverted_too]
        } elseif {$inverted_too && [string match sg13g2_inv_* $master]} {
            lappend result {*}[copies $output [expr {!$polarity}] 0]
        }
    }
    return $result
}

proc nearest_tap {net inverted_too point} {
    set best ""
    foreach entry [copies $net 1 $inverted_too] {
        lassign $entry candidate polarity
        if {[llength [loads $candidate]] >= 8} continue
        set d ""
        foreach iterm [$candidate getITerms] {
            set pin_distance [distance $point [centre [$iterm getInst]]]
            if {$d eq "" || $pin_distance < $d} { set d $pin_distance }
        }
        set rank [list [expr {![usable $candidate]}] $d]
        if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0]
            || ([lindex $rank 0] == [lindex $best 0 0] && $d < [lindex $best 0 1])} {
            set best [list $rank $candidate $polarity]
        }
    }
    if {$best eq ""} { fail "no tap of [$net getName] with room" }
    if {[lindex $best 0 0]} {
        puts "ECO: every tap of [$net getName] with room has wires above Metal3; [[lindex $best 1] getName] is taken"
    }
    lrange $best 1 2
}

set clear [lindex [nearest_tap $clear 0 [island_centre $alarm_island]] 0]
lassign [nearest_tap $line_active 1 [island_centre $alarm_island]] line_active line_active_polarity
puts "ECO: clear taken from [$clear getName], line reset from [$line_active getName] (polarity $line_active_polarity)"

# Free-running clock leaves with room for one more sink
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
    set sinks [loads $net]
    if {![llength $sinks] || [llength $sinks] >= 8} continue
    set registers 0
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && ![is_clock_gate $inst]} {
            incr registers
        }
    }
    if {$registers != [llength $sinks] || ![usable $net]} continue
    lassign [clock_source $net] domain gated
    if {$domain eq "none" || $gated} continue
    dict set leaves [$net getName] [list $domain [llength $sinks] [centre [[driver $net] getInst]]]
}

proc take_leaf {domain point} {
    global leaves block
    set best ""
    dict for {name entry} $leaves {
        lassign $entry leaf_domain count location
        if {$leaf_domain ne $domain || $count >= 8} continue
        set d [distance $point $location]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $name] }
    }
    if {$best eq ""} { fail "no free-running $domain leaf with room" }
    set name [lindex $best 1]
    dict set leaves $name [lreplace [dict get $leaves $name] 1 1 [expr {[lindex [dict get $leaves $name] 1] + 1}]]
    return [$block findNet $name]
}

# Scan enable and core reset nets with room, nearest first
proc take_net_of {pin_name point accept} {
    global block
    set best ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [loads $net]] >= 8 || ![usable $net] || ![{*}$accept $net]} continue
        set d [distance $point [centre $inst]]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
    }
    if {$best eq ""} { fail "no $pin_name net with room near [microns $point]" }
    return [lindex $best 1]
}

proc from_scan_enable {net} {
    for {set level 0} {$level < 20} {incr level} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en"}] }
        set iterm [driver $net]
        if {$iterm eq "" || ![string match *buf* [[[$iterm getInst] getMaster] getName]]} { return 0 }
        set net [pin_net [$iterm getInst] A]
    }
    return 0
}

# A core reset net: its buffers lead back to the gate that selects the
# synchronized core reset
proc from_core_reset {net} {
    for {set level 0} {$level < 20} {incr level} {
        set iterm [driver $net]
        if {$iterm eq ""} { return 0 }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match *buf* $master] && ![string match *inv* $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"
                    && [string match u_core_reset.* [[$input getNet] getName]]} {
                    return 1
                }
            }
            return 0
        }
        set net [pin_net $inst A]
    }
    return 0
}

# Clocks, resets and scan enables of the new flip-flops. Line flip-flops
# keep RESET_B on their tie, since the line domain resets synchronously
# through D.
set hookups {}
foreach {role domain} {pending line ack1 line ack2 line seen core alarm core} {
    set flop [find_inst [set ${role}_island]_flop]
    set point [centre $flop]
    set edits [list CLK [take_leaf $domain $point] SCE [take_net_of SCE $point from_scan_enable]]
    if {$domain eq "core"} { lappend edits RESET_B [take_net_of RESET_B $point from_core_reset] }
    dict set hookups [$flop getName] $edits
}

# Setup slack on placement estimates through each net that gains a load,
# before and after the edits
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)/flow.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_SCRIPTS)/corner_slack.tcl
set watched [list $flag_d $no_overflow $reset_active $clear $line_active $alarm_net $flag_q]
dict for {name edits} $hookups {
    foreach {pin_name net} $edits { lappend watched $net }
}
set watched [lsort -unique $watched]
proc net_slack {net} {
    set worst ""
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
estimate_parasitics -placement
report_corner_slack "Release 2.0 database (placement estimates)"
set slack_before {}
foreach net $watched { dict set slack_before [$net getName] [net_slack $net] }

# New nets
proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
    odb::dbNet_create $block $name
}

set changed {}
proc connect {inst pin_name net} {
    global changed
    set iterm [pin $inst $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
}

# Loads added to existing nets, for the record before routing
set existing {}
foreach net [$block getNets] { dict set existing [$net getName] [llength [loads $net]] }

# Global routing state of the released wires
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
log_cmd global_route -start_incremental

# Line side
set pending [cell $pending_island flop]
set ack1 [cell $ack1_island flop]
set ack2 [cell $ack2_island flop]
set pending_q [new_net u_in_port.u_line_input.pending]
set ack1_q [new_net u_in_port.u_overflow_ack_sync.stage1]
set ack2_q [new_net u_in_port.overflow_ack]
connect $pending Q $pending_q
connect $ack1 Q $ack1_q
connect $ack2 Q $ack2_q

set pending_inv [new_net eco_pending_n]
set pending_or [new_net eco_pending_or_overflow]
set pending_hold [new_net eco_pending_hold_n]
set pending_next [new_net eco_pending_next]
set pending_live [new_net eco_pending_live]
connect [cell $pending_island inv_0] A $pending_q
connect [cell $pending_island inv_0] Y $pending_inv
connect [cell $pending_island nand_0] A $pending_inv
connect [cell $pending_island nand_0] B $no_overflow
connect [cell $pending_island nand_0] Y $pending_or
connect [cell $pending_island nand_1] A $pending_or
connect [cell $pending_island nand_1] B $ack2_q
connect [cell $pending_island nand_1] Y $pending_hold
connect [cell $pending_island nor_0] A $pending_hold
connect [cell $pending_island nor_0] B $reset_active
connect [cell $pending_island nor_0] Y $pending_next
connect [cell $pending_island nor_1] A $reset_active
connect [cell $pending_island nor_1] B $pending_inv
connect [cell $pending_island nor_1] Y $pending_live
connect $pending D $pending_next

set flag_wait [new_net eco_flag_wait_n]
set flag_next [new_net eco_flag_next]
connect [cell $ack1_island nor_0] A $flag_d
connect [cell $ack1_island nor_0] B $pending_live
connect [cell $ack1_island nor_0] Y $flag_wait
connect [cell $ack1_island nor_1] A $ack2_q
connect [cell $ack1_island nor_1] B $flag_wait
connect [cell $ack1_island nor_1] Y $flag_next
connect $flag D $flag_next

# Core side: the synchronizer's output becomes the acknowledge's input, and
# the alarm register takes over the net that the status report reads
set seen [cell $seen_island flop]
set alarm [cell $alarm_island flop]
set core_flag [new_net u_in_port.overflow_core]
set seen_q [new_net u_in_port.overflow_seen]
connect $sync_q Q $core_flag
connect $seen Q $seen_q
connect $alarm Q $alarm_net

set seen_inv [new_net eco_seen_n]
set event_n [new_net eco_overflow_event_n]
connect [cell $seen_island inv_0] A $seen_q
connect [cell $seen_island inv_0] Y $seen_inv
connect [cell $seen_island nand_0] A $core_flag
connect [cell $seen_island nand_0] B $seen_inv
connect [cell $seen_island nand_0] Y $event_n
connect $seen D $core_flag
connect $ack1 D $seen_q
connect $ack2 D $ack1_q

set clear_inv [new_net eco_clear_n]
set keep_n [new_net eco_alarm_keep_n]
set set_or_keep [new_net eco_alarm_set_or_keep]
set alarm_next [new_net eco_alarm_next]
connect [cell $alarm_island inv_0] A $clear
connect [cell $alarm_island inv_0] Y $clear_inv
connect [cell $alarm_island nand_0] A $alarm_net
connect [cell $alarm_island nand_0] B $clear_inv
connect [cell $alarm_island nand_0] Y $keep_n
connect [cell $alarm_island nand_1] A $event_n
connect [cell $alarm_island nand_1] B $keep_n
connect [cell $alarm_island nand_1] Y $set_or_keep
connect [cell $alarm_island mux] S $line_active
if {$line_active_polarity} {
    connect [cell $alarm_island mux] A1 $set_or_keep
} else {
    connect [cell $alarm_island mux] A0 $set_or_keep
}
connect [cell $alarm_island mux] X $alarm_next
connect $alarm D $alarm_next

# Clocks, resets and scan enables, chosen before the edits
foreach {flop domain} [list $pending line $ack1 line $ack2 line $seen core $alarm core] {
    set edits [dict get $hookups [$flop getName]]
    foreach {pin_name net} $edits { connect $flop $pin_name $net }
    puts "ECO: [$flop getName] $domain: [join [lmap {pin_name net} $edits { string cat $pin_name " " [$net getName] }] {, }]"
}

# Scan chains: the line flip-flops follow the flag on chain 0, and the
# acknowledge follows the core's synchronizer
connect [$flag_next_scan getInst] SCD $ack2_q
connect $pending SCD $flag_q
connect $ack1 SCD $pending_q
connect $ack2 SCD $ack1_q
connect [$sync_next_scan getInst] SCD $seen_q
connect $seen SCD $core_flag

# The alarm joins the nearest core link whose ends are plain registers on
# one free-running or gated core tree, away from any synchronizer
set best ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || [is_clock_gate $inst] || [string match spare_* $name]} continue
    if {[string match *sync* $name] || [$inst findITerm SCD] eq "NULL"} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [string match spare_* [$net getName]]} continue
    set source [driver $net]
    if {$source eq "" || [[$source getMTerm] getName] ne "Q"} continue
    set previous [$source getInst]
    if {[string match *sync* [$previous getName]] || [string match spare_* [$previous getName]]} continue
    if {[lindex [clock_source [pin_net $inst CLK]] 0] ne "core"} continue
    if {[lindex [clock_source [pin_net $previous CLK]] 0] ne "core"} continue
    set d [distance [centre $alarm] [centre $inst]]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $inst $net] }
}
lassign $best d alarm_next_flop alarm_scan_in
connect $alarm SCD $alarm_scan_in
connect $alarm_next_flop SCD $alarm_net
puts "ECO: [$alarm getName] on the chain between [[[driver $alarm_scan_in] getInst] getName] and [$alarm_next_flop getName]"

foreach inst $freed { $inst setDoNotTouch 1 }

# Loads added to nets of the release, with the worst setup slack through
# each net that gains a load
estimate_parasitics -placement
report_corner_slack "After the edits (placement estimates)"
set report [open $eco_dir/loads.txt w]
foreach name [lsort [dict keys $changed]] {
    if {![dict exists $existing $name]} continue
    set net [$block findNet $name]
    set before [dict get $existing $name]
    set after [llength [loads $net]]
    if {$after != $before || [dict exists $slack_before $name]} {
        set slack ""
        if {[dict exists $slack_before $name]} {
            set slack [format "  setup slack %s -> %s ns" [dict get $slack_before $name] [net_slack $net]]
        }
        puts $report [format "%-45s %d -> %d loads%s" $name $before $after $slack]
    }
}
close $report
puts "ECO: [dict size $changed] nets with new or changed pins"

# For a route of the changed nets alone outside this session: the edited
# database with the old wires of every changed net removed
if {[info exists ::env(ECO_UNROUTED_DB)]} {
    foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set channel [open $eco_dir/changed_nets.txt w]
    puts $channel [join [lsort [dict keys $changed]] \n]
    close $channel
    write_db $::env(ECO_UNROUTED_DB)
    write_def $eco_dir/unrouted.def
    exit
}

# Routing
# Nets whose pins changed lose their wires and are routed again; every
# other net keeps its wires and guides. The layers that the new wires may
# use in global routing are set by ECO_TOP_LAYER, so that the masks above
# it can be held.
# No antenna repair runs, because a diode would be a new cell.
set rerouted {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
# The clock trunk nets under the rule of flow/clock_roots.tcl are routed
# again from their guides as well. Read back by the detailed router, their
# wires left six drivers without parasitics in extraction, as in the ECO
# of release 1.1.
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || $rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend rerouted [$net getName]
    }
}
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
log_cmd global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# The detailed router takes the full range again, since the guides of the
# kept nets reach Metal5 (DRT-0155 otherwise); the rerouted nets follow
# their guides on the lower layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set channel [open $eco_dir/rerouted_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
set channel [open $eco_dir/used_spares.txt w]
foreach prefix [lsort $used_islands] {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${prefix}_* $name] || [string match *_tie_* $name]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [[$iterm getNet] getName] }
        }
        if {$output ne ""} { puts $channel "$name [[$inst getMaster] getName] $output" }
    }
}
close $channel

set_propagated_clock [all_clocks]
log_cmd detailed_route -output_drc $eco_dir/route_drc.rpt -output_maze $eco_dir/maze.log \
    -or_seed 1 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $eco_dir/antennas.log
if {[catch {design_is_routed -verbose} routed]} {
    puts $::errorInfo
    fail "the routing check stopped: $routed"
}
if {!$routed} { fail "the ECO left unrouted nets" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
