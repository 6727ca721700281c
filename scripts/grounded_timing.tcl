# LIBRARIES
# One level and one mode a session, with the slow and fast corners.
set level $::env(GROUNDED_LEVEL)
set mode $::env(GROUNDED_MODE)
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(GROUNDED_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}

# NETLIST AND PARASITICS
read_verilog $::env(GROUNDED_NETLIST)
if {![link_design $level -no_black_boxes]} { error "grounded: [file tail $::env(GROUNDED_NETLIST)] does not link" }
foreach corner $corners {
  read_spef -corner $corner $::env(GROUNDED_SPEF_[string toupper $corner])
}

# CONSTRAINTS
# As sign-off reads them, with the clock tree built.
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(GROUNDED_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver whose net has no load has no wire to extract. Every other driver
# must have its parasitics in full.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set counts {}
set missing 0
set unloaded 0
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads == 0 && $section eq "unannotated"} { incr unloaded } else { incr missing }
  } elseif {[string trim $line] ne ""} {
    error "grounded: annotation report line not understood: $line"
  }
}
if {[dict size $counts] != 2 || $missing + $unloaded != [tcl::mathop::+ {*}[dict values $counts]]} {
  error "grounded: the annotation report gave counts $counts and listed [expr {$missing + $unloaded}] drivers"
}
puts "grounded: $level $mode annotation $missing drivers without parasitics, $unloaded without a load"

# SLACK
# Setup at the slow corner, hold at both, each with its worst path.
foreach {check corner} {max slow min slow min fast} {
  set name [dict get {max setup min hold} $check]
  set path [lindex [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "grounded: $level $mode $name $corner none"
    continue
  }
  puts [format "grounded: %s %s %s %s %.3f ns %s -> %s" $level $mode $name $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts [format "grounded: %s %s %s %s tns %.3f ns" $level $mode $name $corner \
    [sta::total_negative_slack -$check -corner $corner]]
}

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3
