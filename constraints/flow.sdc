# dsync, the flow's constraints: func with clk_scan added and the test
# controls left free, so that repair also sees the shift paths

set ::flow_test_free 1
source $::env(FLOW_CONSTRAINTS)/func.sdc

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.25 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_scan]
}

# clk_scan and the functional clocks meet only behind the clock muxes,
# which pass one or the other.
set_clock_groups -logically_exclusive -group [get_clocks clk_scan] -group [get_clocks {clk_core clk_line}]

# Scan chains, as in shift
set scan_mean [at_mean_arrival clk_scan]
set_input_delay {*}$scan_mean -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_mean -min 2.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_mean -max 20.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_mean -min 0.0 -add_delay [get_ports {scan_out[*]}]
