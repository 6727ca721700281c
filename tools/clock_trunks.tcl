# Layer range for each clock trunk named by flow/common/clock_layers.tcl.
set_net_routing -layers Metal4-Metal5 $::clock_trunks
