# SRAM placement: west pair, north and south rows, channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set gap [expr {round($::env(DSYNC_MACRO_GAP) * $dbu)}]
set input_channel [expr {round($::env(DSYNC_INPUT_CHANNEL) * $dbu)}]
set output_channel [expr {round($::env(DSYNC_OUTPUT_CHANNEL) * $dbu)}]

# Find each SRAM by its master and its instance name.
set roles {
    nco_freq  RM_IHPSG13_2P_256x32_c2_bm_bist
    nco_state RM_IHPSG13_2P_256x32_c2_bm_bist
    es_bank0  RM_IHPSG13_2P_512x16_c2_bm_bist
    es_bank1  RM_IHPSG13_2P_512x16_c2_bm_bist
    es_bank2  RM_IHPSG13_2P_512x16_c2_bm_bist
    es_bank3  RM_IHPSG13_2P_512x16_c2_bm_bist
    wptr_ram  RM_IHPSG13_2P_256x16_c2_bm_bist
    loop_ram  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set sram [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found 0
    dict for {role master} $roles {
        if {[[$inst getMaster] getName] eq $master
            && [regexp "(^|\[./\])${role}(\[./\]|$)" [$inst getName]]} {
            if {[dict exists $sram $role]} {
                utl::error FLW 901 "SRAM role $role matches both [[dict get $sram $role] getName] and [$inst getName]"
            }
            dict set sram $role $inst
            set found 1
        }
    }
    if {!$found} {
        utl::error FLW 902 "SRAM [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
    }
}
dict for {role master} $roles {
    if {![dict exists $sram $role]} {
        utl::error FLW 903 "no instance of $master named like $role"
    }
}

proc width_of {inst} { return [[$inst getMaster] getWidth] }
proc height_of {inst} { return [[$inst getMaster] getHeight] }

# North macros keep their pins on the bottom edge (R0); south macros are
# mirrored (MX), so that every pin edge faces the middle band.
proc put {inst x orient core_y0 core_y1} {
    $inst setOrient $orient
    if {$orient eq "R0"} {
        $inst setLocation $x [expr {$core_y1 - [height_of $inst]}]
    } else {
        $inst setLocation $x $core_y0
    }
    $inst setPlacementStatus FIRM
}

# West pair, at the same x and facing each other
put [dict get $sram nco_freq] $core_x0 R0 $core_y0 $core_y1
put [dict get $sram nco_state] $core_x0 MX $core_y0 $core_y1

# North row: two banks west of the input channel, two east of it
set x [expr {$core_x0 + [width_of [dict get $sram nco_freq]] + $gap}]
foreach role {es_bank0 es_bank1} {
    put [dict get $sram $role] $x R0 $core_y0 $core_y1
    set x [expr {$x + [width_of [dict get $sram $role]] + $gap}]
}
set input_x0 [expr {$x - $gap}]
set x [expr {$input_x0 + $input_channel}]
foreach role {es_bank2 es_bank3} {
    put [dict get $sram $role] $x R0 $core_y0 $core_y1
    set x [expr {$x + [width_of [dict get $sram $role]] + $gap}]
}

# South row: the output channel sits under the input channel, wptr_ram
# west of it and loop_ram east of it.
set output_x0 [expr {$input_x0 + ($input_channel - $output_channel) / 2}]
set wptr [dict get $sram wptr_ram]
set loop [dict get $sram loop_ram]
set output_x1 [expr {$output_x0 + $output_channel}]
if {$output_x1 + [width_of $loop] > $core_x1} {
    set output_x1 [expr {$core_x1 - [width_of $loop]}]
    set output_x0 [expr {$output_x1 - $output_channel}]
}
put $wptr [expr {$output_x0 - [width_of $wptr]}] MX $core_y0 $core_y1
put $loop $output_x1 MX $core_y0 $core_y1
if {$x - $gap > $core_x1 || [[$wptr getBBox] xMin] < [[[dict get $sram nco_state] getBBox] xMax] + $gap} {
    utl::error FLW 904 "the outline is too narrow for the SRAM rows"
}

# Soft blockages in the gaps between neighbours of one row, down to the
# shorter neighbour's pin edge, so that global placement leaves them to
# the pin escapes and to repair buffers.
foreach left [dict values $sram] {
    foreach right [dict values $sram] {
        set a [$left getBBox]
        set b [$right getBBox]
        if {[$b xMin] - [$a xMax] != $gap} continue
        if {[$a yMin] == $core_y0 && [$b yMin] == $core_y0} {
            set y1 [expr {$core_y0 + min([$a getDY], [$b getDY])}]
            set blockage [odb::dbBlockage_create $block [$a xMax] $core_y0 [$b xMin] $y1]
        } elseif {[$a yMax] == $core_y1 && [$b yMax] == $core_y1} {
            set y0 [expr {$core_y1 - min([$a getDY], [$b getDY])}]
            set blockage [odb::dbBlockage_create $block [$a xMax] $y0 [$b xMin] $core_y1]
        } else {
            continue
        }
        $blockage setSoft
    }
}

# Keep-outs as hard blockages as well as cut rows, since global placement
# spreads cells over rows that the keep-out removed. They ring each macro
# and leave its own area out, which the macro placer would count twice.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
dict for {role inst} $sram {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo_x, $core_x0)}]
    set y0 [expr {max([$box yMin] - $halo_y, $core_y0)}]
    set x1 [expr {min([$box xMax] + $halo_x, $core_x1)}]
    set y1 [expr {min([$box yMax] + $halo_y, $core_y1)}]
    foreach strip [list \
        [list $x0 $y0 [$box xMin] $y1] [list [$box xMax] $y0 $x1 $y1] \
        [list [$box xMin] $y0 [$box xMax] [$box yMin]] [list [$box xMin] [$box yMax] [$box xMax] $y1]] {
        lassign $strip left bottom right top
        if {$right > $left && $top > $bottom} {
            odb::dbBlockage_create $block $left $bottom $right $top
        }
    }
}

puts "SRAM placement"
foreach role [dict keys $roles] {
    set inst [dict get $sram $role]
    set box [$inst getBBox]
    puts [format "  %-9s %-32s %s (%.2f %.2f) (%.2f %.2f)" $role [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "  input channel  x %.2f to %.2f" [expr {$input_x0 / double($dbu)}] \
    [expr {($input_x0 + $input_channel) / double($dbu)}]]
puts [format "  output channel x %.2f to %.2f" [expr {$output_x0 / double($dbu)}] \
    [expr {$output_x1 / double($dbu)}]]
