# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 belongs to the chip, so the block's supply pins are the
# TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
# Metal5 straps over the standard cells stood in the way of the other
# net's via stacks from Metal1 to TopMetal1 (PDN-0179), so the rails go
# straight up to TopMetal1 and Metal5 carries supply only over the SRAMs.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 across their
# whole height, so Metal5 straps over each macro pick them up and hand
# them to the TopMetal1 straps.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
