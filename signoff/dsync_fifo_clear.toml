# Release 2.1: the clear also clears the FIFO overflow alarm, a metal-only ECO on the 2.0 database
include = ["signoff/dsync.limits.toml", "signoff/dsync_power.limits.toml"]
design = "eco/fifo_clear.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dsync/fifo_clear/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dsync/fifo_clear/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dsync/fifo_clear/6_final.gds"

# New metal on the 2.0 base layers
# The ECO aimed to change Metal1 to Metal3 and their vias only. Three
# attempts changed Via3 to Metal5 as well (runs/eco-04-fifo-clear.rst):
# the net that the status report reads changes its driver, so its old
# wire on Metal4 and Metal5 cannot stay. The top metals and their vias are
# held.
[frozen]
start = "build/flow/results/ihp-sg13g2/dsync/power/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 reconnects spare cells of release 2.0 in metal only, so the chip takes it as new masks from Metal1 to Metal5 on the 2.0 base layers, with the top metals unchanged"

# Goals of the ECO: spare cells only, so no cell of 2.0 is added, removed,
# resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted: the 48 nets whose pins change, the clock trunk nets that
# are routed again from their guides, and the neighbours that the detailed
# router rewrites where it repairs the released wires that it reads back
# (657 in all on the first database of this configuration)
[[goal]]
figure = "nets_rerouted"
max = 700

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
# The draw comes from line_input and in_port, the two modules that the
# patch changes, and from the top, which sign-off does not let us keep. The
# others are as in release 1.0 or 2.0, whose sign-off ran their mutants;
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
module = "async_fifo"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "fifo_pop"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "config_table"
reason = "unchanged since release 1.0, whose sign-off ran its mutants"

[[mutants.keep]]
module = "packet_decoder"
reason = "unchanged since release 2.0, whose sign-off ran its mutants"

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

# The survivors of release 2.0 are not drawn here. Their reasons stand with
# the 2.0 configuration.
