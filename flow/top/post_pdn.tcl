# The reserved tracks are closed only after the grid is built, since the grid
# builder finds no room for its channel repairs with them in place. The grid
# keeps clear of them by its strap positions, which the check confirms.
source $::env(PROJECT_DIR)/flow/common/reserved_tracks.tcl
source $::env(PROJECT_DIR)/flow/common/check_reserved_tracks.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}
