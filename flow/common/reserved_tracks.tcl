set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set pitch [$metal4 getPitch]
set half_width [expr {[$metal4 getWidth] / 2}]
set phase [expr {[info exists ::env(RESERVED_TRACK_PHASE)] ? $::env(RESERVED_TRACK_PHASE) : 2}]
set die [$block getDieArea]

# MACRO SPANS
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# OBSTRUCTIONS
# Tracks are counted from the block's own x = 0. Blocks sit on multiples of
# four tracks in the top, so the same tracks are closed at every level. Each
# obstruction is as wide as a wire, and the router keeps its spacing to it.
set count 0
for {set x [expr {$phase * $pitch}]} {$x < [$die xMax]} {incr x [expr {4 * $pitch}]} {
  set covered {}
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x + $half_width > $x1 && $x - $half_width < $x2} {
      lappend covered [list $y1 $y2]
    }
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span y1 y2
    if {$y1 > $y} {
      odb::dbObstruction_create $block $metal4 [expr {$x - $half_width}] $y [expr {$x + $half_width}] $y1
      incr count
    }
    set y [expr {max($y, $y2)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $metal4 [expr {$x - $half_width}] $y [expr {$x + $half_width}] [$die yMax]
    incr count
  }
}
puts "reserved tracks: $count Metal4 obstructions at pitch [expr {4.0 * $pitch / [$tech getDbUnitsPerMicron]}] um"
