set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set clocks $::env(SPARE_CLOCKS)
set tie_master [$db findMaster [lindex $::env(TIE_LOW) 0]]
set tie_port [lindex $::env(TIE_LOW) 1]
set fanout 8

# GROUP
# Two rows: the flop with the NAND and NOR gates, then the other gates.
# Every cell keeps a free site on each side, which the scan flop's padding
# needs and which lets the placer pad its own cells against the group.
set group_rows {
  {flop sg13g2_sdfrbpq_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1}
  {xor sg13g2_xor2_1 mux sg13g2_mux2_1 andor sg13g2_a21o_1 inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 buffer sg13g2_buf_2}
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach cells $group_rows {
  set width $site
  foreach {kind name} $cells {
    incr width [expr {[[$db findMaster $name] getWidth] + $site}]
  }
  set group_width [expr {max($group_width, $width)}]
}

# LOGIC REGIONS
# Rows of equal extent that follow each other make one rectangle. Regions
# narrower than two groups are the channels between partitions. Those that
# hold repeaters or clock risers get a single column of groups.
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set open {}
set regions {}
foreach y [lsort -integer [dict keys $rows_at]] {
  set still_open {}
  foreach segment [dict get $rows_at $y] {
    lassign $segment x0 x1 row
    set key "$x0 $x1"
    if {[dict exists $open $key] && [lindex [dict get $open $key] 3] == $y} {
      lassign [dict get $open $key] rx0 ry0 rx1 ry1 rows
      dict set still_open $key [list $rx0 $ry0 $rx1 [expr {$y + $row_height}] [concat $rows [list $row]]]
      dict unset open $key
    } else {
      dict set still_open $key [list $x0 $y $x1 [expr {$y + $row_height}] [list $row]]
    }
  }
  lappend regions {*}[dict values $open]
  set open $still_open
}
lappend regions {*}[dict values $open]

# Where the floorplan holds cells to placement regions (the top's strips and
# port cells), a region is cut to the extent of those that overlap it, so
# that no group is left far from logic, at a chain's end.
set clipped {}
foreach region $regions {
  lassign $region x0 y0 x1 y1 rows
  set left {}
  set right {}
  foreach placement [$block getRegions] {
    foreach box [$placement getBoundaries] {
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      lappend left [$box xMin]
      lappend right [$box xMax]
    }
  }
  if {[llength $left]} {
    set x0 [expr {max($x0, [tcl::mathfunc::min {*}$left])}]
    set x1 [expr {min($x1, [tcl::mathfunc::max {*}$right])}]
  }
  lappend clipped [list $x0 $y0 $x1 $y1 $rows]
}
set regions $clipped

set core [$block getCoreArea]
proc ::region_name {region core} {
  lassign $region x0 y0 x1 y1
  if {$y0 <= [$core yMin]} { return "bottom strip" }
  if {$y1 >= [$core yMax]} { return "top strip" }
  if {$x0 <= [$core xMin] && $x1 >= [$core xMax]} { return "rows between macros" }
  return "side column"
}

# LOGIC CELLS
# Placed by the first global placement, which is all that is known here.
proc ::logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  expr {![regexp {^sg13g2_(fill|decap|tie|antenna)} [$master getName]] && ![string match spare_* [$inst getName]]}
}
set logic {}
foreach inst [$block getInsts] {
  if {![::logic_cell $inst]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# LATTICE
# Each region takes the fewest points whose cells reach every corner within
# 90% of the reach, which leaves room for the snap to rows and sites.
set aim [expr {0.9 * $reach}]
set points {}
set report {}
foreach region [lsort -integer -index 1 $regions] {
  lassign $region x0 y0 x1 y1 rows
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set holds_logic 0
  foreach cell $logic {
    lassign $cell x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set holds_logic 1
      break
    }
  }
  if {$width < $group_width + 2 * $site || !$holds_logic} {
    lappend report [format "spares: region %-19s %8.2f %8.2f %8.2f %8.2f no group" \
      [expr {$holds_logic ? "narrow" : "empty"}] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    continue
  }
  set best {}
  for {set ny 1} {$height / $ny >= 2 * $row_height} {incr ny} {
    set half_y [expr {$height / $ny / 2.0}]
    if {$half_y >= $aim} continue
    set nx [expr {int(ceil($width / (2.0 * sqrt($aim * $aim - $half_y * $half_y))))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} { set best [list $nx $ny] }
  }
  set name [expr {$width < 2 * $group_width ? "channel" : [::region_name $region $core]}]
  lassign $best nx ny
  set pitch_x [expr {$width / double($nx)}]
  set pitch_y [expr {$height / double($ny)}]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set x [expr {round($x0 + ($i + 0.5) * $pitch_x)}]
      set y [expr {round($y0 + ($j + 0.5) * $pitch_y)}]
      lappend points [list $x $y $region $name]
    }
  }
  lappend report [format "spares: region %-19s %8.2f %8.2f %8.2f %8.2f lattice %d x %d, pitch %.2f x %.2f, origin %.2f %.2f, %d groups" \
    $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    $nx $ny [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
    [expr {($x0 + 0.5 * $pitch_x) / $dbu}] [expr {($y0 + 0.5 * $pitch_y) / $dbu}] [expr {$nx * $ny}]]
}

# CLOCK AND RESET OF EACH DOMAIN
# A flop's clock is followed back through gates and buffers to its port, and
# its reset through buffers to the cell that drives the tree. The domain's
# reset is the root that drives most of its flops.
proc ::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc ::clock_of {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [::driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
proc ::reset_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver [::driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} { return "" }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set registers {}
set roots {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  set reset_pin [$inst findITerm RESET_B]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  set clock [::clock_of $clock_pin]
  if {$clock ni $clocks} continue
  set root ""
  if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} { set root [::reset_root [$reset_pin getNet]] }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $clock $root $inst]
  if {$root ne ""} { dict incr roots $clock,$root }
}
set domain_reset {}
foreach clock $clocks {
  set count 0
  dict for {key flops} $roots {
    lassign [split $key ,] domain root
    if {$domain eq $clock && $flops > $count} {
      set count $flops
      dict set domain_reset $clock $root
    }
  }
  if {!$count} { utl::error FLW 100 "spares: no register of $clock has a reset" }
  lappend report "spares: domain $clock, reset [dict get $domain_reset $clock] ($count flops)"
}

# The first clock is the default. Elsewhere a group takes the clock of most
# registers within reach, the first clock on a tie.
proc ::group_clock {x y registers clocks reach} {
  set votes {}
  foreach register $registers {
    lassign $register rx ry clock
    if {hypot($rx - $x, $ry - $y) <= $reach} { dict incr votes $clock }
  }
  set chosen [lindex $clocks 0]
  set most 0
  foreach clock $clocks {
    if {[dict exists $votes $clock] && [dict get $votes $clock] > $most} {
      set most [dict get $votes $clock]
      set chosen $clock
    }
  }
  return $chosen
}

# The flop takes the reset pin's net of the nearest register of its domain
# on the domain's reset, a leaf of that reset's buffer tree.
proc ::reset_leaf {x y clock root registers} {
  set best 1e18
  set leaf NULL
  foreach register $registers {
    lassign $register rx ry domain register_root inst
    if {$domain ne $clock || $register_root ne $root} continue
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set leaf [[$inst findITerm RESET_B] getNet]
    }
  }
  return $leaf
}

# Puts a row of cells at a site, left to right, fixed, with a free site
# before each.
proc ::place_row {row x cells prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[$row getSite] getWidth]
  set made {}
  foreach {kind name} $cells {
    incr x $site
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setLocation $x [expr {2 * [[$row getBBox] yMin] - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    lappend made $inst
  }
  return $made
}

# PLACE GROUPS
set scan_enable [[$block findBTerm scan_en] getNet]
set spares {}
set tie_nets {}
set centres {}
set domains {}
set index 0
foreach point $points {
  lassign $point x y region name
  lassign $region x0 y0 x1 y1 rows
  set base [expr {min(max(0, ($y - $y0) / $row_height - 1), [llength $rows] - 2)}]
  set left [expr {min(max($x0, $x - $group_width / 2), $x1 - $group_width)}]
  set row_left [[[lindex $rows 0] getBBox] xMin]
  set left [expr {$row_left + ($left - $row_left) / $site * $site}]
  set prefix spare_$index
  set cells {}
  foreach cells_of_row $group_rows offset {0 1} {
    if {$name eq "channel" && $offset == 0} { set cells_of_row [lrange $cells_of_row 2 end] }
    lappend cells {*}[::place_row [lindex $rows [expr {$base + $offset}]] $left $cells_of_row $prefix]
  }
  set bottom [[[lindex $rows $base] getBBox] yMin]
  set centre_x [expr {$left + $group_width / 2}]
  set centre_y [expr {$bottom + $row_height}]
  lappend centres [list $centre_x $centre_y]

  # flop on the domain's clock, reset and scan enable
  # A channel holds only repeaters and clock risers, whose changes need
  # gates, and no register, so its groups have no flop. A flop there would
  # need a clock and a reset branch of its own up the channel.
  set clock none
  if {$name ne "channel"} {
    set flop [$block findInst ${prefix}_flop]
    set clock [::group_clock $centre_x $centre_y $registers $clocks $reach]
    dict incr domains $clock
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    set leaf [::reset_leaf $centre_x $centre_y $clock [dict get $domain_reset $clock] $registers]
    [$flop findITerm RESET_B] connect $leaf
    [$flop findITerm SCE] connect $scan_enable
  }

  # every other input tied low, eight pins a tie
  set tied {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} continue
      lappend tied $iterm
    }
  }
  for {set first 0} {$first < [llength $tied]} {incr first $fanout} {
    set tie_name tie_${prefix}_[expr {$first / $fanout}]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    $tie setLocation $centre_x $bottom
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${tie_name}_net]
    [$tie findITerm $tie_port] connect $net
    foreach iterm [lrange $tied $first [expr {$first + $fanout - 1}]] { $iterm connect $net }
    lappend tie_nets $net
  }
  foreach inst $cells {
    lappend spares [list $inst $index $name $clock]
  }

  # A group joins the strip group that it stands in, so that the port
  # buffers and glue cells that it connects to are placed in the same strip.
  foreach strip [$block getGroups] {
    set region [$strip getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$centre_x < [$box xMin] || $centre_x > [$box xMax] || $centre_y < [$box yMin] || $centre_y > [$box yMax]} continue
      foreach inst $cells { $strip addInst $inst }
      break
    }
  }
  incr index
}

global_connect

# BLOCKAGES
# The partial blockages of the outer channels would hold fixed spares that
# the legalizer rejects, so each is cut into pieces above and below the
# groups that stand in it, with its own density.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set cuts {}
  foreach spare $spares {
    set cell [[lindex $spare 0] getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    lappend cuts [list [$cell yMin] [$cell yMax]]
  }
  if {![llength $cuts]} continue
  set density [$blockage getMaxDensity]
  set soft [$blockage isSoft]
  set bottom [$box yMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_bottom cut_top
    if {$cut_bottom > $bottom} {
      set piece [odb::dbBlockage_create $block [$box xMin] $bottom [$box xMax] $cut_bottom]
      $piece setMaxDensity $density
      if {$soft} { $piece setSoft }
    }
    set bottom [expr {max($bottom, $cut_top)}]
  }
  if {$bottom < [$box yMax]} {
    set piece [odb::dbBlockage_create $block [$box xMin] $bottom [$box xMax] [$box yMax]]
    $piece setMaxDensity $density
    if {$soft} { $piece setSoft }
  }
  odb::dbBlockage_destroy $blockage
}

# REACH
# Every logic cell to the centre of its nearest group. A cell that global
# placement still leaves over a macro has no place yet, so it is left to the
# check of the final layout, which measures every cell.
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set farthest 0
set farthest_cell ""
set over_macros 0
foreach cell $logic {
  lassign $cell x y inst
  set over 0
  foreach box $macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set over 1 }
  }
  if {$over} {
    incr over_macros
    continue
  }
  set nearest 1e18
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [format "%s at %.1f %.1f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# REPORT
# The list of spares is read again by the check of the final layout.
set channel [open $::env(REPORTS_DIR)/spares.rpt w]
foreach line $report { puts $channel $line }
foreach spare $spares {
  lassign $spare inst group name clock
  lassign [$inst getLocation] x y
  puts $channel [format "spares: cell %-22s %-18s group %3d %-19s %-8s at %8.2f %8.2f" [$inst getName] \
    [[$inst getMaster] getName] $group $name $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set summary [format "spares: %d groups, %d cells, %s; farthest logic cell %.1f um from a group (%s), %d over macros, reach %s um" \
  $index [llength $spares] [join [lmap {clock count} $domains {string cat "$count on $clock"}] ", "] \
  [expr {$farthest / $dbu}] $farthest_cell $over_macros $::env(SPARE_REACH)]
puts $channel $summary
close $channel
foreach line $report { puts $line }
puts $summary
if {$farthest > $reach} {
  utl::error FLW 101 "spares: a logic cell lies [expr {$farthest / $dbu}] um from the nearest group"
}

# KEEP
# No later step may resize, buffer or remove a spare. The flops are kept
# after global placement.
foreach spare $spares {
  set inst [lindex $spare 0]
  if {[$inst findITerm SCD] eq "NULL"} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets { $net setDoNotTouch 1 }
