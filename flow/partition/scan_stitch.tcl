# The pins are fixed, so the flow skips its first global placement. Run a
# quick one here to give the flops places for stitching.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(PROJECT_DIR)/flow/common/spares.tcl
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/common/spare_scan_hold.tcl
