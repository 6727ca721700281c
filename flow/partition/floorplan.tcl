source $::env(PROJECT_DIR)/flow/partition/pins.tcl
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

# LOAD LIMIT OF THE CELLS
# The repair keeps CAP_MARGIN of each load limit in hand, a share that the
# memory outputs set. The cells need more, so the layout gives them a design
# limit that leaves them their share. It reaches the later stages through
# their constraint files, and neither sign-off nor the views read it.
set_max_capacitance $::env(FLOW_CELL_CAP_LIMIT) [current_design]
