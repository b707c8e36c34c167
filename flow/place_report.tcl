# Timing of the globally placed design in mode func, both corners

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(FLOW_CONSTRAINTS)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "\nConstraint check"
check_setup -verbose

foreach corner $::env(CORNERS) {
    puts "\nCorner $corner"
    report_worst_slack -max -corner $corner -digits 3
    report_worst_slack -min -corner $corner -digits 3
    report_tns -corner $corner -digits 3
}

puts "\nWorst setup paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3

puts "\nWorst setup endpoints by group, slow corner"
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -format end -digits 3

puts "\nWorst hold paths, fast corner"
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
