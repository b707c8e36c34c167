# Placement

# Starting utilization is 52% of the free core and the keep-outs take
# some of the rest, so global placement spreads to a little over that.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Timing-driven placement keeps its buffers and resizing by default. We
# leave repair to the resize step, so that the placed database still shows
# the starting cell area.
export GPL_KEEP_OVERFLOW = 0
