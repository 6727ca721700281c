source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# WORST SLACK BY CLOCK
# Setup at the slow corner and hold at the fast one, one line a capturing
# clock, with the share of the period that is left or missed.
foreach {side corner} {max slow min fast} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set clock [get_name $clock]
    if {![dict exists $worst $clock] || [get_property $path slack] < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  dict for {clock found} $worst {
    lassign $found slack endpoint
    set period [get_property [get_clocks $clock] period]
    puts [format "timing: %s %s at %s %.3f ns (%.1f%% of %.1f ns) at %s" $clock \
      [dict get {max setup min hold} $side] $corner $slack [expr {100.0 * $slack / $period}] $period $endpoint]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
