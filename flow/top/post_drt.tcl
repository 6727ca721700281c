# The partition's trunk repair routes trunks again around the supply via
# stacks that they pass too closely. At the top the trunks near the clock root
# and in the crowded strips can jog on Metal4 between two stacks of one strap,
# and a trunk routed again around one stack often lands beside the next. The
# keep-outs of every round are therefore kept for the rounds after it, and
# each round widens its own by a spacing and stretches them by a row. A last
# pass only counts the trunks that are still too close.
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set ::clock_repair_keep {}
for {set round 0} {$round < 6} {incr round} {
  set ::clock_repair_widen [expr {$round + 1}]
  set ::clock_repair_stretch [expr {$round * $row_height}]
  source $::env(PROJECT_DIR)/flow/partition/clock_repair.tcl
  if {[dict size $nets] == 0} break
}

set ::clock_repair_count 1
source $::env(PROJECT_DIR)/flow/partition/clock_repair.tcl
unset ::clock_repair_count
foreach obstruction $::clock_repair_keep {
  odb::dbObstruction_destroy $obstruction
}
puts "clock repair: [llength $::clock_repair_keep] keep-outs removed, [dict size $nets] trunks left"
unset ::clock_repair_keep
