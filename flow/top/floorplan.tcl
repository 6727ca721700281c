# SCAN FLOPS
# They are swapped before the strips are drawn, since a swapped flop is a new
# instance and would lose its group.
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

# PINS
source $::env(PROJECT_DIR)/flow/top/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# PARTITION ROW
set partition_height [expr {round($::env(PARTITION_HEIGHT) * $dbu)}]
set partition_width [[[ord::get_db] findMaster cru_partition] getWidth]
set partition_bottom [expr {round($::env(PARTITION_Y) * $dbu)}]
set partition_top [expr {$partition_bottom + $partition_height}]

# STRIPS
# The hit registers are held to the top strip and the command, frame and
# readout logic to the bottom strip, by their instance paths. Cells outside
# the units (ties, glue) join the strip of the cells they connect to.
proc ::strip_region {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 10 "$name holds $count cells"
}
::strip_region top_strip 0 $partition_top $die_width $die_height $::env(TOP_STRIP_CELLS)
::strip_region bottom_strip 0 0 $die_width $partition_bottom $::env(BOTTOM_STRIP_CELLS)

# CHANNELS
# Only the channel between partitions 1 and 2 carries the clock trunk and the
# signals between the strips. The others and the die margins are left nearly
# empty, so that repair buffers can still land there.
set pitch [expr {round($::env(PARTITION_PITCH) * $dbu)}]
set left [expr {round($::env(PARTITION_X0) * $dbu)}]
set edges [list 0]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$left + $index * $pitch}]
  lappend edges $x [expr {$x + $partition_width}]
}
lappend edges $die_width
foreach {x1 x2} $edges channel {0 1 2 3 4} {
  if {$channel == 2} continue
  create_blockage -region [list [expr {$x1 / double($dbu)}] [expr {$partition_bottom / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$partition_top / double($dbu)}]] -max_density 20
}
source $::env(PROJECT_DIR)/flow/top/strip_cells.tcl
