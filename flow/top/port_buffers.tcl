source $::env(PROJECT_DIR)/flow/common/padding.tcl

# PORT BUFFERS
# The flow would add them just before global placement, where they would join
# no strip group and be kept in the channels. They are added here instead and
# join the strip of the cells they drive or are driven by.
buffer_ports
source $::env(PROJECT_DIR)/flow/top/strip_cells.tcl
