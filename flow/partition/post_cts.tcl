source $::env(PROJECT_DIR)/flow/common/keep_spare_flops.tcl

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here before repair.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
source $::env(PROJECT_DIR)/flow/common/padding.tcl
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/partition/sram_clock.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
