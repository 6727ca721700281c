# The partition's trunk repair routes trunks again around the supply via
# stacks that they pass too closely. At the top a trunk can jog on Metal4 in
# the one track of a stack's band that its double spacing allows, between
# two stacks of the same strap, and land there again. Each further round
# widens the keep-outs by a spacing and stretches them by a row, so that the
# jog moves to another band.
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
for {set round 0} {$round < 3} {incr round} {
  set ::clock_repair_widen [expr {$round + 1}]
  set ::clock_repair_stretch [expr {$round * $row_height}]
  source $::env(PROJECT_DIR)/flow/partition/clock_repair.tcl
  if {[dict size $nets] == 0} break
}
