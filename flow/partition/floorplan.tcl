source $::env(PROJECT_DIR)/flow/partition/pins.tcl
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
