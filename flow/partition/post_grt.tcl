proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / 1e6}]
}
proc recovery_state {label} {
  puts [format "recovery: %s, %.0f um2, setup %.3f ns, hold %.3f ns slow, %.3f ns fast" $label [cell_area] \
    [worst_slack -max] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

# SIZING RECOVERY
# After the flow's own repairs, on the global routes. The recovery checks
# setup, hold, slew and load itself, so no repair follows it. The guides
# are written again for the cells that it changed.
global_route -start_incremental
estimate_parasitics -global_routing
recovery_state before
source $::env(PROJECT_DIR)/flow/partition/size_recovery.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
recovery_state after
write_guides $::env(RESULTS_DIR)/route.guide
