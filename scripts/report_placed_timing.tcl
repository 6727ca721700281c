source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {$stage in {5_2_route 5_3_fillcell 5_route 6_final}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_report.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_report.spef
  }
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set corner slow
puts "timing: $stage, corner $corner"
puts [format "timing: wns %.3f ns" [sta::worst_slack -max -corner $corner]]
puts [format "timing: tns %.3f ns" [sta::total_negative_slack -max -corner $corner]]
puts [format "timing: hold wns %.3f ns" [sta::worst_slack -min -corner $corner]]
puts [format "timing: hold wns at fast %.3f ns" [sta::worst_slack -min -corner fast]]

# WORST PATHS
# One line per endpoint group: slack, logic depth (cells between the launching
# register and the endpoint), start and end.
set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set depth 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
      incr depth
    }
  }
  puts [format "timing: path %7.3f depth %2d %s -> %s" [get_property $end slack] $depth \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK TREE
# Register spread and the lead of each memory clock pin over the registers'
# mean arrival, at both corners. The lead must stay within 0.85 to 1.15 ns at
# the slow corner.
if {$stage ni {3_place}} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  proc ::clock_pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
  }
  set memory_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [$iterm isInputSignal] && [sta::is_clock $pin]} { lappend memory_pins $pin }
    }
  }
  set memories [lmap pin $memory_pins { get_full_name [$pin instance] }]
  set register_pins {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_full_name $cell] in $memories} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {!$gate} { lappend register_pins $pin }
  }
  foreach corner {slow fast} {
    set times {}
    foreach pin $register_pins {
      set at [::clock_pin_arrival $pin $corner]
      if {$at ne ""} { lappend times $at }
    }
    set mean [mean_clock_arrival clk_core $corner]
    puts [format "clock: %s registers %d, mean %.3f ns, from %.3f to %.3f ns" $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set leads {}
    foreach pin $memory_pins {
      set at [::clock_pin_arrival $pin $corner]
      if {$at eq ""} {
        puts "clock: $corner [get_full_name $pin] has no clock arrival"
        continue
      }
      lappend leads [expr {$mean - $at}]
    }
    if {[llength $leads]} {
      puts [format "clock: %s memory pins %d, lead from %.3f to %.3f ns" $corner [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
  }
}
