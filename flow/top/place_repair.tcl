# SETUP REPAIR
# Placement leaves long nets (resets, scan enable, partition buses) with
# chains of small buffers. One round of setup repair before the clock tree
# gives the placed timing a meaning.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 50 "placement check: [check_placement -verbose]"
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/common/share_ties.tcl
