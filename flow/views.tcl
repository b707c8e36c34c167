# Hand-off views of the final layout, one part a session: VIEW_PART is
# abstract, sdc (with VIEW_MODE) or timing (with VIEW_CORNER)

set root $::env(PROJECT_ROOT)
set views $::env(VIEWS_DIR)
set part $::env(VIEW_PART)

if {$part eq "abstract"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/dsync.lef
    exit
}

# Timing and constraints: one corner's Liberty, the tree built, the
# flow's extracted parasitics
set corner [expr {$part eq "timing" ? $::env(VIEW_CORNER) : "slow"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

if {$part eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_sdc $root/constraints/$mode.sdc
    read_spef $::env(RESULTS_DIR)/6_final.spef
    write_sdc -no_timestamp $views/dsync_$mode.sdc
    exit
}

# One corner a session: with several corners loaded, a timing model takes
# the slow corner's clock-to-output for the fast view. The clock's source
# latency is zero, since the model carries the block's own insertion.
read_sdc $root/constraints/func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dsync_$corner -cell_name dsync $views/dsync_$corner.lib
