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

# PARTITION PORT CELLS
# The cells on a partition's own bottom-edge nets (its configuration port
# registers, pixel buffer and status flops) are held under its pin field.
# Left to the strip, they spread along the whole bottom strip, and the 130
# port nets of each partition then ran far enough to overflow the strip
# beside the pin fields of the inner partitions.
set margin [ord::microns_to_dbu $::env(PORT_REGION_MARGIN)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cru_partition"} continue
  set index [string range [$inst getName] end end]
  set origin [expr {round(($::env(PARTITION_X0) + $index * $::env(PARTITION_PITCH)) * $dbu)}]
  set name port_cells_$index
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set low $die_width
  set high 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getBBox]
    if {[$pin yMin] > $partition_height / 2} continue
    set partitions [llength [lsearch -all -exact [lmap other [$net getITerms] {[[$other getInst] getMaster] isBlock}] 1]]
    if {$partitions > 1} continue
    set low [expr {min($low, $origin + [$pin xMin])}]
    set high [expr {max($high, $origin + [$pin xMax])}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
      if {[$cell findITerm GCLK] ne "NULL"} continue
      $group addInst $cell
    }
  }

  # The clock gates of these registers join them, and no other gate does.
  # Left in the middle of the strip, the pixel buffer's gate of u_partition_0
  # drove its 64 flops over 860 um of clock wire, which broke hold and port
  # skew at sign-off. A synthesis buffer can also give one partition a branch
  # of test_mode of its own, which drew two hit registers' gates of the top
  # strip to the bottom one, 0.9 ns late.
  foreach cell [$group getInsts] {
    set clock [$cell findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} continue
    set gate [$driver getInst]
    if {[$gate getGroup] eq "NULL"} { $group addInst $gate }
  }
  odb::dbBox_create $region [expr {$low - $margin}] 0 [expr {$high + $margin}] $partition_bottom
  utl::info FLW 13 "$name holds [llength [$group getInsts]] cells from\
    [ord::dbu_to_microns [expr {$low - $margin}]] to [ord::dbu_to_microns [expr {$high + $margin}]] um"
}

::strip_region top_strip 0 $partition_top $die_width $die_height $::env(TOP_STRIP_CELLS)

# The rest of the bottom strip's logic keeps to the middle of the die, near
# the serializer pins. Over the whole width the placer spread the command and
# readout units out to the die's ends.
set half_width [expr {round($::env(BOTTOM_STRIP_WIDTH) / 2 * $dbu)}]
::strip_region bottom_strip [expr {$die_width / 2 - $half_width}] 0 [expr {$die_width / 2 + $half_width}] $partition_bottom \
  $::env(BOTTOM_STRIP_CELLS)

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
