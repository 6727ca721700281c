include = "signoff/cru.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/cru.v"
def = "build/top/final/cru.def"
gds = "build/top/final/cru.gds"

[[mode]]
name = "func"
sdc = ["constraints/cru.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cru.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "cru_partition"
lef = "build/partition/views/cru_partition.lef"
gds = "build/partition/final/cru_partition.gds"
lib = { slow = "build/partition/views/cru_partition_slow.lib", typical = "build/partition/views/cru_partition_typ.lib", fast = "build/partition/views/cru_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.read_gray", "u_command_fifo.write_gray", "u_readout_fifo.read_gray", "u_readout_fifo.write_gray",
  "u_frame_control.partitions_ready"]
modes = ["func"]
reason = "Gray pointers of the command and readout FIFOs, and the partitions' ready status, each through cru_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "each reset pin is sampled by cru_reset_sync in every domain that it reaches; only the view of readout_valid asserts at once, and it releases through the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.g_entry[*].entry", "u_readout_fifo.g_entry[*].entry"]
modes = ["func"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"
