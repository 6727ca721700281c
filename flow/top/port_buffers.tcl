source $::env(PROJECT_DIR)/flow/common/padding.tcl

# PORT BUFFERS
# The flow would add them just before global placement, where they would join
# no strip group and be kept in the channels. They are added here instead and
# join the strip of the cells they drive or are driven by.
buffer_ports
source $::env(PROJECT_DIR)/flow/top/strip_cells.tcl

# PORT NETS
# Setup repair after placement rebuilt the buffering of rst_link_n and hung a
# reset synchronizer flop straight on the port. The nets between the ports
# and their buffers are kept as they are from here on. The clock ports are
# left free for the clock tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  incr kept
}
utl::info FLW 51 "port nets kept: $kept, clock ports left free: $clock_ports"
