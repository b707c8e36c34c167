# Placement

# The SRAM rows leave the core roomier than the cells need, so global
# placement packs them to 60% near their SRAMs instead of spreading them
# over the whole core.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Timing-driven placement keeps its buffers and resizing by default. We
# leave repair to the resize step, so that the placed database still shows
# the starting cell area.
export GPL_KEEP_OVERFLOW = 0
