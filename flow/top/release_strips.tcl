# STRIPS RELEASED
# Global placement has put every cell in its strip. Legalization treats a
# region as a fence that keeps out cells of no group, and the buffers of
# repair and of the clock tree join none, so the regions are removed here and
# later steps only move cells locally.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(PROJECT_DIR)/flow/common/keep_spare_flops.tcl
