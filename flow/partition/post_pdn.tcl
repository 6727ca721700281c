# The reserved tracks are closed only after the grid is built, since the grid
# builder gives up on the strips between the memories when they are already
# there. The grid itself keeps clear of them by its strap positions, which
# the check below confirms.
source $::env(PROJECT_DIR)/flow/common/reserved_tracks.tcl
source $::env(PROJECT_DIR)/flow/common/check_reserved_tracks.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# SUPPLY PINS
# The top joins the partition on its TopMetal1 straps only.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set layers [lsort -unique [lmap box [$bpin getBoxes] { [$box getTechLayer] getName }]]
      if {$layers ne "TopMetal1"} { odb::dbBPin_destroy $bpin }
    }
  }
}

# SIDE MARGINS
# Routing stays out of the strips between the core and the side edges. The
# memories stand against the left core edge, and the router would otherwise
# lead wires round them through that strip, along the die edge. The strips
# end one track short of the core, so the corner pins on the first and last
# tracks keep their spacing.
set die [$block getDieArea]
set core [$block getCoreArea]
set pitch [[[ord::get_db_tech] findLayer Metal4] getPitch]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$core xMin] - $pitch}] [$die yMax]
  odb::dbObstruction_create $block $layer [expr {[$core xMax] + $pitch}] [$die yMin] [$die xMax] [$die yMax]
}
