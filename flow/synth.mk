# Synthesis

export SYNTH_HIERARCHICAL = 0

# The flow runs slang with --ignore-assertions, so the wrappers' immediate
# assertions stay out of the netlist. Yosys's own reader rejects their
# action blocks.
export SYNTH_HDL_FRONTEND = slang

# The default ABC script gives slow logic on this kit.
export ABC_AREA = 1

# The platform looks for the period in SDC_FILE, which only sources the
# mode constraints, so clk_core's period is given here.
export ABC_CLOCK_PERIOD_IN_PS = 8700

# ABC leaves about one buffer for every logic cell. The floorplan step
# removes them, and cell counts and areas are quoted without them.
export REMOVE_ABC_BUFFERS = 1

# The weakest buffer is left to no stage: repair built fan-out trees of it
# that missed setup and slew at sign-off (run-09). The platform adds its
# own cells to this list.
export DONT_USE_CELLS = sg13g2_buf_1
