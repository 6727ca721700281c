# LIBRARIES
define_corners slow
foreach library $::env(CAPS_LIBS) { read_liberty -corner slow $library }

# DESIGN AND PARASITICS
# The placement estimate is the flow's own, from the final database. The
# extraction is read from a SPEF with the netlist that was written with it.
if {$::env(CAPS_SOURCE) eq "estimate"} {
  read_db $::env(CAPS_DB)
  read_sdc $::env(CAPS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(CAPS_ESTIMATE_SPEF)
} else {
  read_verilog $::env(CAPS_NETLIST)
  if {![link_design cru_partition -no_black_boxes]} { error "caps: the netlist does not link" }
  read_sdc $::env(CAPS_SDC)
  read_spef -corner slow $::env(CAPS_SPEF)
}

# MEMORY OUTPUTS
# The load that each read data pin of port A drives, as the capacitance
# check sees it.
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set channel [open $::env(CAPS_OUT) w]
set count 0
foreach pin [get_pins -of_objects $memories -filter "lib_pin_name =~ A_DOUT*"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  with_output_to_variable report { report_check_types -max_capacitance -corner slow -net $net -digits 6 -no_line_splits }
  set value ""
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> - limit load]} {
      set value [expr {$load * [sta::unit_scale capacitance] / 1e-15}]
    }
  }
  if {$value eq ""} { error "caps: no capacitance check on [get_full_name $net]" }
  puts $channel [format "%s %s %.2f" [get_full_name $net] [get_full_name $pin] $value]
  incr count
}
close $channel
if {$count != 160} { error "caps: $count memory outputs connected, 160 expected" }
puts "caps: $count memory output nets written to $::env(CAPS_OUT)"
