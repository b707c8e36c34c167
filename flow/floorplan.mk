# Floorplan, macros, pins, scan replacement and power grid

export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Outline
# Starting utilization is standard-cell area, scan flip-flops included,
# over the core less the SRAMs, and 52% at most. Where the SRAM rows need a
# wider die than that area, the die follows the rows.
export DSYNC_UTILIZATION = 0.52
export DSYNC_ASPECT = 4.0
export CORE_MARGIN = 17.5

# Keep-out around each SRAM (x, y): the pin edges lie along x and need
# room for the pin escapes. Neighbours in a row stand a gap apart, which
# gets a soft blockage.
export MACRO_PLACE_HALO = 10 20
export DSYNC_MACRO_GAP = 30

# Channels that carry the port logic
export DSYNC_INPUT_CHANNEL = 200
export DSYNC_OUTPUT_CHANNEL = 160
