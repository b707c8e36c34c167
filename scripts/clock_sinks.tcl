# Clock sinks of the two trees, found in the database: every register and
# SRAM clock pin, traced back through buffers, inverters and clock gates to
# the clock mux at its root. Sourced by the flow and the clock checks.

proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {(^|[./])u_core_clock_mux([./]|$)} [$inst getName]]} { return core }
        if {[regexp {(^|[./])u_line_clock_mux([./]|$)} [$inst getName]]} { return line }
        if {[string match sg13g2_*gcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Sinks as {tree pin_name} pairs; pin names as OpenSTA writes them
proc clock_sinks {block} {
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set pins {}
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^[AB]_CLK$} $pin]} { lappend pins $pin }
            }
        } elseif {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} {
            set pins CLK
        } else {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} continue
            lappend sinks [list [clock_root $iterm] "[$inst getName]/$pin"]
        }
    }
    return $sinks
}
