include = "signoff/cru_partition.limits.toml"
design = "designs/cru_partition.json"

[files]
synth = "build/partition/synth/cru_partition.v"
def = "build/partition/final/cru_partition.def"
gds = "build/partition/final/cru_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/cru_partition.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cru_partition.sdc"]
vars = { MODE = "shift" }

# PORT BUDGETS
# Every partition port meets a flop of the top within its strip, so the
# period is split 40% outside, 60% inside; see the specification, section
# Floorplan.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
