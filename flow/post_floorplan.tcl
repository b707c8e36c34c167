# After the floorplan: SRAMs, then scan flip-flops ahead of the grid
source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/scan_replace.tcl
