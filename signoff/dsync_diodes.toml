# Release 2.2: antenna diodes at the SRAMs, an ECO on the routed 2.1 database
include = ["signoff/dsync.limits.toml", "signoff/dsync_power.limits.toml"]
design = "eco/fifo_clear.json"
patience = 4

# The RTL is that of 2.1, so the netlist that equivalence holds the layout
# to is 2.1's synthesis.
[files]
synth = "build/flow/results/ihp-sg13g2/dsync/fifo_clear/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dsync/diodes/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dsync/diodes/6_final.gds"

# New diodes in free sites of the 2.1 rows, the buffers that the ECO stage
# adds where the diodes' database misses at sign-off's parasitics, and new
# wires. No cell of 2.1 moves, and the top metals and their vias are held.
[frozen]
start = "build/flow/results/ihp-sg13g2/dsync/fifo_clear/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.2 adds antenna diodes beside the SRAM pins of release 2.1 and routes their nets again, on the same ports, pins, outline and cell places, with the top metals unchanged"

# Goals of the ECO: new cells only, so no cell of 2.1 is removed, resized
# or moved
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
reason = "the flops are swapped after floorplan and the chains stitched after global placement; the ECO stitches the spare flip-flops that it uses into the chains in metal"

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
reason = "FIFO overflow flag to the core, a level that is held until the core's acknowledge comes back and then stays low until the acknowledge has fallen, so the core samples each event as a steady level"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_port.overflow_seen"]
reason = "acknowledge of the overflow flag to the line side, the registered copy of the flag's synchronized value. It changes only after the flag has changed, and the flag changes again only after the acknowledge has crossed, so each level lasts until the line side has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_in_port.u_fifo.g_word*"]
reason = "FIFO words, written on the line side and read by the core only after the Gray write pointer that covers them has crossed"

# Mutants
# The RTL is that of release 2.1, whose sign-off ran the mutants of the
# modules that it changed. Only the top, which sign-off does not let us
# keep, is drawn here. async_fifo, fifo_pop, config_table, packet_decoder
# and line_input lie inside in_port, and clock_gate and nco_update inside
# other kept modules.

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
module = "es_writer"
reason = "unchanged since release 2.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "out_calendar"
reason = "unchanged since release 2.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "fill_monitor"
reason = "unchanged since release 2.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "loop_filter"
reason = "unchanged since release 2.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "in_port"
reason = "unchanged since release 2.1, whose sign-off ran its mutants"

# The survivors of releases 2.0 and 2.1 are not drawn here. Their reasons
# stand with those configurations.
