# Clock tree

# Timing repair runs in our hook, after the constraints are read again
# with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
