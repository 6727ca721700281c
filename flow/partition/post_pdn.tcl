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
