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

# LIMITS
# The check reports its values in the Liberty units, which are turned into
# ns and fF here.
set units [dict create \
  slew [list ns [expr {[sta::unit_scale time] / 1e-9}] %.3f] \
  capacitance [list fF [expr {[sta::unit_scale capacitance] / 1e-15}] %.1f]]

proc worst_limit {kind corner args} {
  with_output_to_variable report {
    report_check_types -max_$kind -corner $corner -digits 6 -no_line_splits {*}$args
  }
  set scale [lindex [dict get $::units $kind] 1]
  set worst {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      set slack [expr {$slack * $scale}]
      if {$worst eq "" || $slack < [lindex $worst 3]} {
        set worst [list $pin [expr {$limit * $scale}] [expr {$value * $scale}] $slack]
      }
    } elseif {![regexp {^(max \S+|Pin\s+Limit\s+\S+\s+Slack|-+|\s*)$} $line]} {
      error "grounded: limit report line not understood: $line"
    }
  }
  return $worst
}

proc amount {kind value} {
  lassign [dict get $::units $kind] unit scale digits
  return "[format $digits $value] $unit"
}

proc net_name {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  return [expr {$net eq "" ? "unconnected" : [get_full_name $net]}]
}

foreach corner $corners {
  foreach kind {slew capacitance} {
    set worst [worst_limit $kind $corner]
    if {$worst eq ""} {
      puts "grounded: $level $mode $kind $corner none"
      continue
    }
    lassign $worst pin limit value slack
    puts "grounded: $level $mode $kind $corner [amount $kind $slack] at $pin on [net_name $pin]\
      (value [amount $kind $value], limit [amount $kind $limit])"
  }
}

# MEMORY OUTPUTS
# Port A's read data nets of the macros, each with the worst pin on it. Port
# B's read data drives no load and is left out. At the top the macros sit
# inside the partition's views.
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set outputs {}
if {$memories ne ""} {
  foreach pin [get_pins -quiet -of_objects $memories -filter "lib_pin_name =~ A_DOUT*"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend outputs [get_full_name $pin] [get_full_name $net] }
  }
  if {$outputs eq ""} { error "grounded: no output of the [llength $memories] memories is connected" }
}

set rows {}
set worst_output [dict create slew {} capacitance {}]
foreach {pin net} $outputs {
  foreach corner $corners {
    foreach kind {slew capacitance} {
      set check [worst_limit $kind $corner -net $net]
      if {$check eq ""} { error "grounded: no $kind limit on the memory output $net" }
      lassign $check - limit value slack
      if {[dict get $worst_output $kind] eq "" || $slack < [lindex [dict get $worst_output $kind] 4]} {
        dict set worst_output $kind [list $net $corner $value $limit $slack]
      }
      if {$kind eq "capacitance" && $corner eq "slow"} { lappend rows [list $net $pin $value $limit $slack] }
    }
  }
}

if {$outputs eq ""} {
  puts "grounded: $level $mode memory outputs none at this level"
} else {
  set line "grounded: $level $mode memory outputs [llength $rows] nets"
  foreach kind {capacitance slew} {
    lassign [dict get $worst_output $kind] net corner value limit slack
    append line ", $kind $corner [amount $kind $slack] on $net (value [amount $kind $value], limit [amount $kind $limit])"
  }
  puts $line
}

# MEMORY OUTPUT LIST
# Only the functional session writes it, since no capacitance depends on the
# mode.
if {$outputs ne "" && $mode eq "func"} {
  set channel [open $::env(GROUNDED_MEMORY_LIST) w]
  puts $channel "net pin capacitance_fF limit_fF slack_fF"
  foreach row [lsort -real -index 4 $rows] {
    lassign $row net pin value limit slack
    puts $channel [format "%s %s %.2f %.2f %.2f" $net $pin $value $limit $slack]
  }
  close $channel
}

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -corner $corner -max_count 5 -digits 3 -no_line_splits
}
