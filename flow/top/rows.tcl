# Rows stay in the channels between partitions, and end a little short of the
# partitions' top and bottom edges. In the channels they stop one site short
# of the partitions' sides, because the router takes a Metal1 rail that ends
# on a partition's edge for a short with the abstract's obstruction.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
cut_rows -halo_width_x [ord::dbu_to_microns $site_width] -halo_width_y [expr {$::env(PARTITION_ROW_GAP) - 0.01}]

# The margins left of the first partition and right of the last are too narrow
# for a strap of each supply clear of the partitions, so they get no rows
# beside the partitions.
set block [ord::get_db_block]
set partition_left {}
set partition_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cru_partition"} continue
  set box [$inst getBBox]
  lappend partition_left [$box xMin]
  lappend partition_right [$box xMax]
}
set first [tcl::mathfunc::min {*}$partition_left]
set last [tcl::mathfunc::max {*}$partition_right]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $first || [$box xMin] >= $last} {
    odb::dbRow_destroy $row
  }
}
