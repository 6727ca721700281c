# EDGE SHAPES
# Each level's grounded extraction sees only its own layout: the top's wires
# beside a partition miss the partition's wiring, fill and dummy metal at its
# edge, and the partition's edge wires miss the top's (design review R48).
# This script writes the other level's shapes near each partition outline as
# a shape file for scripts/ground_fill.tcl, which draws them as grounded
# shapes in that level's copy.
#
# EDGE_SIDE=top reads the top's final DEF and writes, in the partition's
# coordinates, every top shape within EDGE_REACH_UM of a partition's outline
# (signal wiring, supply wiring, fill and dummy metal), clipped to the
# outline grown by the reach, from all partition copies together. Wiring of
# a net that meets that copy's pins is left out, since it is the same net as
# the partition's port wire that it lands on. It also writes each copy's
# origin to EDGE_PLACEMENTS.
#
# EDGE_SIDE=partition reads the partition's final DEF and writes, in the
# top's coordinates and for each copy in EDGE_PLACEMENTS, every partition
# shape that lies within EDGE_REACH_UM inside its outline, clipped to that
# band. Port nets are left out for the same reason.
#
# Shapes are routing-layer rectangles, one a line: LAYER X1 Y1 X2 Y2 in
# database units. Any input that is missing, a copy that is not placed
# unrotated, and an empty result stop the script.

foreach name {EDGE_SIDE EDGE_REACH_UM EDGE_DEF EDGE_OUT EDGE_PLACEMENTS TECH_LEF SC_LEF} {
  if {![info exists ::env($name)]} { error "edge shapes: $name is not set" }
}
set side $::env(EDGE_SIDE)
if {$side ni {top partition}} { error "edge shapes: EDGE_SIDE is $side, not top or partition" }
set extra_files [expr {[info exists ::env(EDGE_SHAPE_FILES)] ? $::env(EDGE_SHAPE_FILES) : {}}]
foreach file [list $::env(EDGE_DEF) {*}$extra_files] {
  if {![file readable $file]} { error "edge shapes: no file $file" }
}
if {![string is double -strict $::env(EDGE_REACH_UM)] || $::env(EDGE_REACH_UM) <= 0} {
  error "edge shapes: the reach must be a positive number of microns, not '$::env(EDGE_REACH_UM)'"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} { foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef } }
read_def $::env(EDGE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reach [ord::microns_to_dbu $::env(EDGE_REACH_UM)]

# SHAPES OF THE LEVEL
# Signal wiring by net (with the names of the nets), supply wiring, and the
# shape files of its fill and dummy metal, as {layer x1 y1 x2 y2}.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set boxes [expr {$via eq "NULL" ? [[$shape getVia] getBoxes] : [$via getBoxes]}]
      lassign [$shape getViaXY] x y
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set boxes {}
        if {$via ne "NULL"} {
          set boxes [$via getBoxes]
        } elseif {[$box getBlockVia] ne "NULL"} {
          set boxes [[$box getBlockVia] getBoxes]
        }
        lassign [$box getViaXY] x y
        foreach part $boxes {
          set layer [$part getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend shapes [list [$layer getName] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
            [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
        }
      } else {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
proc file_shapes {file} {
  set shapes {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
      error "edge shapes: cannot read '$line' in $file"
    }
    lappend shapes [list $name $x1 $y1 $x2 $y2]
  }
  close $stream
  if {![llength $shapes]} { error "edge shapes: $file holds no shapes" }
  return $shapes
}

# The part of a shape inside a box, or nothing.
proc clip {shape box} {
  lassign $shape name x1 y1 x2 y2
  lassign $box u1 v1 u2 v2
  set a1 [expr {max($x1, $u1)}]; set b1 [expr {max($y1, $v1)}]
  set a2 [expr {min($x2, $u2)}]; set b2 [expr {min($y2, $v2)}]
  if {$a2 <= $a1 || $b2 <= $b1} { return {} }
  return [list $name $a1 $b1 $a2 $b2]
}

set kept {}
set counts {}
proc keep {shape dx dy source} {
  lassign $shape name x1 y1 x2 y2
  lappend ::kept "$name [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]"
  dict incr ::counts $source
}

if {$side eq "top"} {
  # COPIES
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cru_partition"} continue
    if {[$inst getOrient] ne "R0"} { error "edge shapes: [$inst getName] is placed [$inst getOrient], not unrotated" }
    lassign [$inst getOrigin] x y
    lappend copies $inst $x $y
  }
  if {![llength $copies]} { error "edge shapes: [$block getName] places no cru_partition" }
  set placements [open $::env(EDGE_PLACEMENTS) w]
  foreach {inst x y} $copies { puts $placements "[$inst getName] $x $y" }
  close $placements

  set supply {}
  set signal {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supply {*}[special_shapes $net]
    } else {
      lappend signal $net [wire_shapes $net]
    }
  }
  set files {}
  foreach file $extra_files { lappend files {*}[file_shapes $file] }

  foreach {inst x y} $copies {
    set outline [$inst getBBox]
    set box [list [expr {[$outline xMin] - $reach}] [expr {[$outline yMin] - $reach}] \
      [expr {[$outline xMax] + $reach}] [expr {[$outline yMax] + $reach}]]
    set own {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set own [[$iterm getNet] getName] 1 }
    }
    foreach {net shapes} $signal {
      if {[dict exists $own [$net getName]]} continue
      foreach shape $shapes {
        set part [clip $shape $box]
        if {[llength $part]} { keep $part [expr {-$x}] [expr {-$y}] signal }
      }
    }
    foreach {source shapes} [list supply $supply files $files] {
      foreach shape $shapes {
        set part [clip $shape $box]
        if {[llength $part]} { keep $part [expr {-$x}] [expr {-$y}] $source }
      }
    }
  }
} else {
  # COPIES, from the top's side of the run
  set copies {}
  set stream [open $::env(EDGE_PLACEMENTS)]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+) (-?\d+) (-?\d+)$} $line -> name x y]} { error "edge shapes: cannot read '$line' in $::env(EDGE_PLACEMENTS)" }
    lappend copies $name $x $y
  }
  close $stream
  if {![llength $copies]} { error "edge shapes: $::env(EDGE_PLACEMENTS) lists no copy" }

  # The band inside the outline, as four strips.
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] d1 e1 d2 e2
  set strips [list \
    [list $d1 $e1 [expr {$d1 + $reach}] $e2] [list [expr {$d2 - $reach}] $e1 $d2 $e2] \
    [list $d1 $e1 $d2 [expr {$e1 + $reach}]] [list $d1 [expr {$e2 - $reach}] $d2 $e2]]
  set band {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend band supply [special_shapes $net]
    } elseif {![llength [$net getBTerms]]} {
      lappend band signal [wire_shapes $net]
    }
  }
  foreach file $extra_files { lappend band files [file_shapes $file] }
  foreach {source shapes} $band {
    foreach shape $shapes {
      foreach strip $strips {
        set part [clip $shape $strip]
        if {![llength $part]} continue
        foreach {name x y} $copies { keep $part $x $y $source }
      }
    }
  }
}

if {![llength $kept]} { error "edge shapes: no shape within $::env(EDGE_REACH_UM) um of an outline" }
set channel [open $::env(EDGE_OUT) w]
puts $channel [join $kept \n]
close $channel
puts "edge shapes: [llength $kept] shapes of [$block getName] within $::env(EDGE_REACH_UM) um\
  ([join [lmap {source number} $counts { list $source $number }] {, }]) for [expr {[llength $copies] / 3}] copies"
