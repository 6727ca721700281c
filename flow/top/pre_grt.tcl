# Repairs in the global route step legalize their new cells, so the padding
# must be set again in this session.
source $::env(PROJECT_DIR)/flow/common/padding.tcl
source $::env(PROJECT_DIR)/flow/top/pin_diodes.tcl
source $::env(PROJECT_DIR)/flow/top/port_diodes.tcl
source $::env(PROJECT_DIR)/flow/common/clock_layers.tcl
