source $::env(PROJECT_DIR)/flow/common/padding.tcl
source $::env(PROJECT_DIR)/flow/top/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/top/link_balance.tcl
source $::env(PROJECT_DIR)/flow/common/keep_spare_flops.tcl

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
