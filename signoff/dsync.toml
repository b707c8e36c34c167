# Aizawl-DSYNC sign-off configuration
include = "signoff/dsync.limits.toml"
design = "design.json"
patience = 4

# The flow variant whose layout is judged: base, or a trial of the ECO on
# it (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/dsync/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dsync/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dsync/$variant/6_final.gds"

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

# Coverage
[[coverage.exclude]]
module = "dsync"
text = ["assign line_rst_n = test_mode ?"]
reason = "test_mode is 0 in every functional run; the scan flush simulation drives the test arm"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_n = test_mode ?"]
reason = "test_mode is 0 in every functional run; the scan flush simulation drives the test arm"

# Mutants
# The mutant that drops seed_ack from seed_write in loop_filter survives, and
# no test at the ports can catch it. The request is still high in the cycle
# after the acknowledge, so the mutant writes the same seed word to the same
# loop_ram and nco_freq entry once more while no job, initialization write or
# new command can come between, and its second acknowledge reaches the decoder
# after the request has already fallen. make prove-mutant92 proves by
# k-induction that the loop filter's ports cannot tell the two apart, with the
# datapath cut to free inputs that both copies share and jobs at least nine
# cycles apart, and sees the same proof fail on a mutant that they can.
