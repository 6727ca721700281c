set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set pitch [$metal4 getPitch]
set keep_out [expr {[$metal4 getWidth] / 2 + [$metal4 getSpacing]}]
set phase [expr {[info exists ::env(RESERVED_TRACK_PHASE)] ? $::env(RESERVED_TRACK_PHASE) : 2}]

proc ::reserved_hit {x1 x2 pitch keep_out phase} {
  set step [expr {4 * $pitch}]
  set n [expr {int(floor(double($x1 - $keep_out - $phase * $pitch) / $step))}]
  for {set track [expr {$phase * $pitch + $n * $step}]} {$track - $keep_out < $x2} {incr track $step} {
    if {$track + $keep_out > $x1} { return 1 }
  }
  return 0
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc ::inside_macro {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} { return 1 }
  }
  return 0
}

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $metal4} { lappend shapes [list [$net getName] $shape] }
        }
      } elseif {[$box getTechLayer] eq $metal4} {
        lappend shapes [list [$net getName] $box]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $metal4} { lappend shapes [list [$bterm getName] $box] }
    }
  }
}

# A shape nearer a reserved track than the layer's spacing would leave no
# room for the chip's wire on it.
set violations 0
foreach item $shapes {
  lassign $item owner shape
  set x1 [$shape xMin]; set y1 [$shape yMin]; set x2 [$shape xMax]; set y2 [$shape yMax]
  if {[::inside_macro $x1 $y1 $x2 $y2 $macro_boxes]} continue
  if {[::reserved_hit $x1 $x2 $pitch $keep_out $phase]} {
    if {$violations < 20} {
      puts [format "reserved track: %s on Metal4 at %.3f..%.3f %.3f..%.3f" $owner \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2]]
    }
    incr violations
  }
}
puts "reserved tracks: [llength $shapes] Metal4 shapes checked, $violations on reserved tracks"
if {$violations} {
  utl::error FLW 10 "$violations Metal4 shapes of the block lie on reserved tracks"
}
