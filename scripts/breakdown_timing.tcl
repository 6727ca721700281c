# DESIGN
# The final database with the sign-off netlist's parasitics, so that each
# cell can be given the slack of its worst path.
define_corners slow
foreach library $::env(BREAKDOWN_LIBS) { read_liberty -corner slow $library }
read_verilog $::env(BREAKDOWN_NETLIST)
if {![link_design cru_partition -no_black_boxes]} { error "breakdown: the netlist does not link" }
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(BREAKDOWN_SPEF)

# REPAIR CELLS
# Each cell that a repair put in is followed up through the other repair
# cells to the driver that the synthesized netlist gave its net. That net's
# sinks, counted through the repair cells, tell a high-fanout tree from a
# data net.
set repair_pattern {^(rebuffer|fanout|max_cap|load_slew|wire|split|hold|remap)\d+$}
proc repair_cell {cell} {
  return [expr {[regexp $::repair_pattern [get_name $cell]] && [get_property $cell is_buffer] || [regexp $::repair_pattern [get_name $cell]] && [get_property $cell is_inverter]}]
}
proc input_net {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { return $net }
  }
  return ""
}
proc net_driver {net} {
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$pins ne ""} { return [lindex $pins 0] }
  return [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
}
proc tree_sinks {net} {
  set count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[repair_cell $cell]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { incr count [tree_sinks $next] }
      }
    } else {
      incr count
    }
  }
  return $count
}
proc worst_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set channel [open $::env(BREAKDOWN_TREES) w]
set sinks [dict create]
foreach cell [get_cells *] {
  if {![repair_cell $cell]} continue
  set net [input_net $cell]
  set root $net
  while {$root ne ""} {
    set driver [net_driver $root]
    if {$driver eq "" || [get_property $driver is_port] || ![repair_cell [get_cells -of_objects $driver]]} break
    set root [input_net [get_cells -of_objects $driver]]
  }
  set driver [expr {$root eq "" ? "" : [net_driver $root]}]
  set root_name [expr {$root eq "" ? "none" : [get_full_name $root]}]
  if {![dict exists $sinks $root_name]} { dict set sinks $root_name [expr {$root eq "" ? 0 : [tree_sinks $root]}] }
  set from [expr {$driver eq "" ? "none" : [get_full_name $driver]}]
  if {$driver ne "" && ![get_property $driver is_port]} {
    append from " [get_property [get_cells -of_objects $driver] ref_name]"
  } else {
    append from " port"
  }
  puts $channel "[get_name $cell] [get_property $cell ref_name] [worst_slack $cell] $root_name [dict get $sinks $root_name] $from"
}
close $channel

# SLACK OF GIVEN CELLS
set channel [open $::env(BREAKDOWN_CELLS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $::env(BREAKDOWN_SLACK) w]
foreach name $names {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { error "breakdown: no cell $name in the netlist" }
  puts $channel "$name [worst_slack $cell]"
}
close $channel
puts "breakdown: trees and slacks written"

# MEMORY CLOCK
# The lead of each memory clock pin over the registers' mean arrival, and
# hold into the memories, at the slow corner.
proc clock_pin_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "breakdown: no clock arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set mean [mean_clock_arrival clk_core slow]
set leads {}
foreach pin [get_pins -of_objects $memories -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"] {
  lappend leads [expr {$mean - [clock_pin_arrival $pin]}]
}
puts [format "breakdown: memory clock lead at slow, %d pins, from %.3f to %.3f ns over the mean register arrival %.3f ns" \
  [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $mean]
set inputs [get_pins -of_objects $memories -filter "direction == input"]
set paths [find_timing_paths -path_delay min -corner slow -to $inputs -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.3]
set under 0
foreach path $paths { if {[get_property $path slack] < 0.1} { incr under } }
set worst [lindex [find_timing_paths -path_delay min -corner slow -to $inputs -group_path_count 1] 0]
puts [format "breakdown: hold into the memories at slow, worst %.3f ns at %s, %d ends under 0.3 ns, %d under 0.1 ns" \
  [get_property $worst slack] [get_full_name [get_property $worst endpoint]] [llength $paths] $under]
