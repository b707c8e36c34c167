# Release 1.1: the clear-alarms ECO on the routed 1.0 database
include = ["signoff/dsync.limits.toml", "eco/clear_alarms_frozen.toml"]
design = "eco/clear_alarms.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dsync/clear_alarms/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dsync/clear_alarms/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dsync/clear_alarms/6_final.gds"

# The layout is the 1.0 database with the patch's cones copied in
[frozen]
start = "build/flow/results/ihp-sg13g2/dsync/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO removes the gates of the old cones that drive nothing after the change, the new register of the clear command joins the clock tree as a sink, and one buffer of wptr_ram's clock padding becomes a delay cell of the same size in its place, which brings wptr_ram's clock pins back to the core registers' mean arrival (mk/release.mk gives the figures); eco/clear_alarms_frozen.toml lists them from the ECO's records"

# Goals of the ECO, from the patch's size (runs/eco-02-clear-alarms.rst):
# 1,023 cells of synthesis, about one repair buffer for every five, the
# nets that those cells and the removed logic touch, and at most as many
# neighbours again that the detailed router moves aside, and no cell of the
# release moved.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "nets_rerouted"
max = 3300

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
# Our own model, which inverts a word read while the other port writes it
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets that the specification leaves to the block: the scan ports in
# both modes, and the functional buses while scan shifts. Scan shift runs at
# 40 ns, so half a period is given to the chip on each side.
[[timing.port]]
name = "dmp_*"
modes = ["shift"]
input_ns = [2.0, 20.6]

[[timing.port]]
name = "liu_*"
modes = ["shift"]
output_ns = [-0.4, 3.9]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.4, 3.9]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped after floorplan and the chains stitched after global placement"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_line_n"]
modes = ["func"]
reason = "rst_core_n clears the core at once and is released through u_core_reset; on clk_line both pins are sampled through sync_2ff chains and clear the line side synchronously, and the core samples rst_line_n through u_core_line_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_port.u_fifo.write_gray", "u_in_port.u_fifo.read_gray", "u_in_port.u_fifo.read_binary[4]", "u_in_port.u_fifo.write_binary[4]"]
reason = "FIFO pointers in Gray code, one bit changes per push or pop; each bit crosses through a sync_2ff. The top bit of a Gray count equals the binary count's, so synthesis keeps one register for both and it is named after the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_es_writer.core_ready"]
reason = "ready flag to the line side, a level that rises once after the core's initialization and falls only with a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_port.u_line_input.overflow"]
reason = "FIFO overflow alarm to the core, a level that stays set until the line side clears it"

[[crossing]]
scheme = "qualified"
from = ["u_in_port.u_fifo.g_word*"]
reason = "FIFO words, written on the line side and read by the core only after the Gray write pointer that covers them has crossed"

# Mutants
# The modules that the patch leaves as they are ran their mutants in release
# 1.0 (signoff-10). Here the draw comes from the four that it changes;
# clock_gate and nco_update lie inside kept modules.
[[mutants.keep]]
module = "sync_2ff"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "clock_mux"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "sram_2p_512x16"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "sram_2p_256x16"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "sram_2p_256x32"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "sram_1p_256x64"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "line_input"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "async_fifo"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "fifo_pop"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "config_table"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "es_writer"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "out_calendar"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "loop_filter"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

# The loop filter's survivor of release 1.0 (mutant 92) is not drawn here.
# Its reason and proof stand with the 1.0 configuration.
