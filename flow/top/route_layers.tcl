source $::env(PROJECT_DIR)/flow/common/route_layers.tcl

# The strips are routing channels at a third to a half of the partition's
# cell density, so Metal3 needs less room for pin access than the partition
# keeps. At the partition's derating of a half, the bottom strip overflowed
# along its whole centre.
set_global_routing_layer_adjustment Metal3 $::env(TOP_METAL3_ADJUSTMENT)
