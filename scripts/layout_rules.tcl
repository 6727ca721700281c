# DESIGN
# The kit's LEFs, then the layout. A file that cannot be read stops the script.
proc ::read_layout {def} {
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
  foreach file [list {*}$lefs $def] {
    if {![file readable $file]} { error "cannot read $file" }
  }
  foreach lef $lefs { read_lef $lef }
  read_def $def
}

# Macros, and the standard cells that count as placed logic: fill, decap and
# tap cells are left out.
proc ::layout_instances {block} {
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[$master getType] in {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} {
      lappend cells $inst
    }
  }
  return [list $macros $cells]
}

# Area covered by boxes {x1 y1 x2 y2}, in dbu squared. Two boxes may
# overlap, never three.
proc ::covered_area {boxes} {
  set area 0.0
  set index 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
    foreach other [lrange $boxes [incr index] end] {
      lassign $other u1 v1 u2 v2
      set dx [expr {min($x2, $u2) - max($x1, $u1)}]
      set dy [expr {min($y2, $v2) - max($y1, $v1)}]
      if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
    }
  }
  return $area
}

# Area of the core covered by the macros and their halos.
proc ::keep_out_area {core macros halo} {
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
      [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  }
  return [::covered_area $boxes]
}

# PADDING CLASSES
# Why a master needs padding: scan (a scan enable pin), mux4, adder (carry in
# and out) and pins (five or more signal pins). The cell LEF marks clock pins
# as signals.
proc ::signal_pins {master} {
  lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    $mterm getName
  }
}
proc ::padding_classes {master} {
  set pins [::signal_pins $master]
  set classes {}
  if {"SCE" in $pins || "SE" in $pins} { lappend classes scan }
  if {[string match *mux4* [$master getName]]} { lappend classes mux4 }
  if {"CI" in $pins && "CO" in $pins} { lappend classes adder }
  if {[llength $pins] >= 5} { lappend classes pins }
  return $classes
}

# A memory's pins lie below Metal4. A hardened partition's clock pin is on
# Metal4 and leads into the partition's own tree, so it makes no leaf.
proc ::pin_below_metal4 {mterm} {
  set level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $level} { return 1 }
    }
  }
  return 0
}

# CLOCK NETWORK
# The clock network is traced from each clock port through buffers, inverters
# and clock gates. A net that reaches a register or memory clock pin is a leaf;
# every other clock net is a trunk. The cell LEF marks clock pins as signals,
# so a register is known by its Q pin. An input of a block whose master is in
# through does not make a leaf, since the net feeds that block's own tree.
# Returns the dict of clock net names and the list of trunk nets.
proc ::clock_network {block ports {through {}}} {
  set clock_nets {}
  set trunks {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} { lappend queue [$bterm getNet] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $through} continue
      if {[$master isBlock] && ![::pin_below_metal4 [$iterm getMTerm]]} continue
      if {[$master isBlock] || [$master findMTerm Q] ne "NULL"} {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {!$leaf} { lappend trunks $net }
  }
  return [list $clock_nets $trunks]
}

# NET SHAPES
# Shapes of a net's routing as {layer x1 y1 x2 y2 via}.
proc ::net_shapes {net} {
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
        if {[$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] 1]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
    }
  }
  return $shapes
}

# Wire within this reach of one of the net's pins is pin access, where a
# trunk must come down to Metal1 and the router tapers its rule.
set ::pin_reach_um 3.0
proc ::near_pin {x1 y1 x2 y2 pins reach} {
  foreach pin $pins {
    lassign $pin u1 v1 u2 v2
    if {$x1 >= $u1 - $reach && $x2 <= $u2 + $reach && $y1 >= $v1 - $reach && $y2 <= $v2 + $reach} { return 1 }
  }
  return 0
}
proc ::pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# SHAPE INDEX
# Every shape of the block on the given layers, binned by location: nets'
# wires and vias, supply wires and vias, and the block's pins. Each entry is
# {owner x1 y1 x2 y2}, under the key "layer,bx,by".
proc ::index_add {indexName bin owner layer x1 y1 x2 y2} {
  upvar 1 $indexName index
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend index "$layer,$bx,$by" [list $owner $x1 $y1 $x2 $y2]
    }
  }
}
proc ::index_shapes {block layers bin} {
  set index {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
          foreach shape $boxes {
            set layer [[$shape getTechLayer] getName]
            if {$layer in $layers} {
              ::index_add index $bin [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
          }
        }
      }
      continue
    }
    foreach shape [::net_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer in $layers} { ::index_add index $bin [$net getName] $layer $x1 $y1 $x2 $y2 }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          ::index_add index $bin [[$bterm getNet] getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  return $index
}

# RESERVED TRACKS
# One Metal4 track in four, from x = phase tracks, is reserved. A shape is on
# one when it comes nearer its centre line than keep_out.
proc ::on_reserved {x1 x2 pitch keep_out phase} {
  set step [expr {4 * $pitch}]
  set n [expr {int(floor(double($x1 - $keep_out - $phase * $pitch) / $step))}]
  for {set track [expr {$phase * $pitch + $n * $step}]} {$track - $keep_out < $x2} {incr track $step} {
    if {$track + $keep_out > $x1} { return 1 }
  }
  return 0
}
proc ::in_macro {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} { return 1 }
  }
  return 0
}
