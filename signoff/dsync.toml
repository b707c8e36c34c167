# Aizawl-DSYNC sign-off configuration
include = "signoff/dsync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dsync/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dsync/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dsync/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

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
