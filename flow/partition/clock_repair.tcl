set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reach [ord::microns_to_dbu 3.0]

proc ::repair_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

proc ::repair_near_pin {x1 y1 x2 y2 net reach} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x1 >= [$box xMin] - $reach && $x2 <= [$box xMax] + $reach
        && $y1 >= [$box yMin] - $reach && $y2 <= [$box yMax] + $reach} { return 1 }
  }
  return 0
}

# SUPPLY SHAPES
# Binned by 20 um squares of their lower left corner.
set bin [ord::microns_to_dbu 20]
set obstacles {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
        set layer [$shape getTechLayer]
        if {[$layer getName] ni {Metal4 Metal5}} continue
        for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
          for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
            dict lappend obstacles "[$layer getName],$bx,$by" \
              [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }
}

# SIGNAL SHAPES
# A net routed after a trunk may still pass it at the normal spacing (0.22 um
# on Metal5 from a leaf net in one build), so the wires of every other net on
# Metal4 and Metal5 are binned with the supply shapes.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_double"} continue
  foreach shape [::repair_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {[$layer getName] ni {Metal4 Metal5}} continue
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend obstacles "[$layer getName],$bx,$by" [list $layer $x1 $y1 $x2 $y2]
      }
    }
  }
}

# TRUNKS TO ROUTE AGAIN
# The router keeps the double-spacing rule of clock trunks to most signal
# wires but only the normal spacing to the supply via stacks. Trunks that pass
# a stack or a wire too closely are routed again around temporary
# obstructions, one spacing wider than the shape, which are removed
# afterwards. A caller can
# widen them by more spacings (::clock_repair_widen) and stretch them up and
# down (::clock_repair_stretch, in database units), keep them for its next
# round (::clock_repair_keep, which then lists them) or only count the trunks
# (::clock_repair_count).
set nets {}
set keep_outs {}
set widen [expr {[info exists ::clock_repair_widen] ? $::clock_repair_widen : 1}]
set stretch [expr {[info exists ::clock_repair_stretch] ? $::clock_repair_stretch : 0}]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_double"} continue
  foreach shape [::repair_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {[::repair_near_pin $x1 $y1 $x2 $y2 $net $reach]} continue
    if {[$layer getName] ni {Metal4 Metal5}} continue
    set need [expr {2 * [$layer getSpacing]}]
    set nearby {}
    for {set bx [expr {($x1 - $need) / $bin}]} {$bx <= ($x2 + $need) / $bin} {incr bx} {
      for {set by [expr {($y1 - $need) / $bin}]} {$by <= ($y2 + $need) / $bin} {incr by} {
        if {[dict exists $obstacles "[$layer getName],$bx,$by"]} {
          lappend nearby {*}[dict get $obstacles "[$layer getName],$bx,$by"]
        }
      }
    }
    foreach other $nearby {
      lassign $other other_layer u1 v1 u2 v2
      set dx [expr {max(0, max($u1 - $x2, $x1 - $u2))}]
      set dy [expr {max(0, max($v1 - $y2, $y1 - $v2))}]
      if {$dx * $dx + $dy * $dy < $need * $need} {
        dict set nets [$net getName] $net
        set grow [expr {$widen * [$layer getSpacing]}]
        lappend keep_outs [list $layer [expr {$u1 - $grow}] [expr {$v1 - $grow - $stretch}] \
          [expr {$u2 + $grow}] [expr {$v2 + $grow + $stretch}]]
      }
    }
  }
}
puts "clock repair: [dict size $nets] trunks to route again, [llength $keep_outs] keep-outs"

set keep [info exists ::clock_repair_keep]
if {[dict size $nets] && ![info exists ::clock_repair_count]} {
  set obstructions {}
  foreach keep_out [lsort -unique $keep_outs] {
    lassign $keep_out layer x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  global_route -start_incremental
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  if {$keep} {
    lappend ::clock_repair_keep {*}$obstructions
  } else {
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
