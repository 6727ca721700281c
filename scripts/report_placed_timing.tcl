source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {$stage eq "5_1_grt"} {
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
