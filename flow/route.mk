# Routing

# Capacity: Metal2 carries most pin escapes and crowds detailed routing,
# so global route leaves more of it free than of the upper layers. The
# same hook sets the hold margin of the repair after global route.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
export DSYNC_ROUTE_HOLD_MARGIN = 0.10

# Detailed routing starts only from a global route without overflow and
# with setup within this many ns of met at the slow corner.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_slack.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_gate.tcl
export DSYNC_ROUTE_WNS_LIMIT = -0.30

# Antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Plain fill only: decap cells break M1.b on this kit.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
