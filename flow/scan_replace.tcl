# Scan replacement: every flip-flop becomes its scan twin

# OpenROAD's scan_replace crashes on this kit once the grid exists, so we
# swap the masters ourselves before it is built. Scan data inputs stay
# open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "scan_en drives nothing in the netlist"
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin]} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        utl::error FLW 912 "no scan twin $twin for [$inst getName]"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr swapped $twin
}

set unswapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
        && ![string match sg13g2_*gcp* [$master getName]] && ![$master isBlock]} {
        puts "  not scanned: [$inst getName] ([$master getName])"
        incr unswapped
    }
}
puts "Scan replacement"
dict for {twin count} $swapped {
    puts [format "  %-18s %6d" $twin $count]
}
if {$unswapped} {
    utl::error FLW 913 "$unswapped sequential cells have no scan twin"
}
