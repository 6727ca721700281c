# LIBRARIES
# One session a mode. The partitions are read as their own routed netlist,
# each copy with its own parasitics, so no timing view stands in for them.
set mode $::env(FLAT_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {slow fast}
set suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/sg13g2_stdcell_[dict get $suffix $corner].lib
  foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner $corner $sram/${memory}_[dict get $sram_suffix $corner].lib
  }
}

# NETLISTS
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cru

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner $::env(FLAT_TOP_SPEF_[string toupper $corner])
  for {set index 0} {$index < 4} {incr index} {
    read_spef -corner $corner -path u_partition_$index $::env(FLAT_PARTITION_SPEF_[string toupper $corner])
  }
}

# CONSTRAINTS
# The top's own constraints, with the clock tree built, as sign-off reads
# them. Port budgets then count from the mean arrival over the registers of
# both levels.
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK
# Setup at the slow corner, hold at both. Each line names the worst path and
# whether it crosses a partition's edge.
proc ::crossing {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set inside_start [string match u_partition_* $start]
  set inside_end [string match u_partition_* $end]
  if {$inside_start && $inside_end && [lindex [split $start /] 0] eq [lindex [split $end /] 0]} { return "inside" }
  if {$inside_start || $inside_end} { return "across" }
  foreach point [get_property $path points] {
    if {[string match u_partition_* [get_full_name [get_property $point pin]]]} { return "through" }
  }
  return "top"
}

# The paths across an edge are searched through the partitions' pins, since
# thousands of paths on either side can be worse than the worst of them.
set edge_pins [get_pins -quiet u_partition_*/*]
if {$edge_pins eq ""} { error "flat: the partitions have no pins" }
foreach {check corner} {max slow min slow min fast} {
  set name [dict get {max setup min hold} $check]
  foreach scope {all inside across} {
    set worst ""
    if {$scope eq "across"} {
      set paths [find_timing_paths -path_delay $check -corner $corner -through $edge_pins -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    }
    foreach path $paths {
      set kind [::crossing $path]
      if {$scope eq "inside" && $kind ne "inside"} continue
      if {$scope eq "across" && $kind ni {across through}} continue
      set worst $path
      break
    }
    if {$worst eq ""} {
      puts "flat: $mode $name $corner $scope none"
      continue
    }
    puts [format "flat: %s %s %s %s %.3f ns %s -> %s" $mode $name $corner $scope [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
  puts [format "flat: %s %s %s tns %.3f ns" $mode $name $corner \
    [expr {$check eq "max" ? [sta::total_negative_slack -max -corner $corner] : [sta::total_negative_slack -min -corner $corner]}]]
}

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3
