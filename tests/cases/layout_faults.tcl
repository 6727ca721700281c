# DESIGN
source $::env(PROJECT_DIR)/scripts/layout_rules.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PROJECT_DIR)/build/partition/final/cru_partition.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fault $::env(FAULT)

# The dummy metal list in nm, one {x1 y1 x2 y2} a line, written out again
# with the fault.
set dummy_scale [expr {[$tech getDbUnitsPerMicron] / 1000}]
set channel [open $::env(DUMMY_FILE)]
set dummies [lmap line [split [string trim [read $channel]] "\n"] { lrange $line 1 4 }]
close $channel

proc ::add_wire {net layer x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

# A long Metal4 segment of a trunk net, as {net x y1 y2 width}.
proc ::trunk_segment {} {
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_double"} continue
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal4"} continue
      if {[$shape yMax] - [$shape yMin] > [ord::microns_to_dbu 60]} {
        return [list $net [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax] \
          [expr {[$shape xMax] - [$shape xMin]}]]
      }
    }
  }
  error "no long trunk segment on Metal4"
}

# A Metal1 fill shape to move. No rule here measures Metal1 fill, and none
# lies over a memory.
proc ::outside_fill {} {
  foreach fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getName] eq "Metal1"} { return $fill }
  }
  error "no Metal1 fill"
}
proc ::um_box {rect} {
  return "([ord::dbu_to_microns [$rect xMin]], [ord::dbu_to_microns [$rect yMin]])"
}

proc ::signal_net {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL" && [$net getWire] ne "NULL"} { return $net }
  }
}

# FAULT
# Each fault is aimed at the layout check that starts its name.
switch $fault {
  utilization-high {
    # every single-strength buffer becomes a 16-strength one
    set large [[ord::get_db] findMaster sg13g2_buf_16]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} { $inst swapMaster $large }
    }
  }
  utilization-low {
    # every buffer and inverter is taken out
    foreach inst [$block getInsts] {
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
  }
  padding {
    # the cell right of a padded flop moves up against it
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set moved ""
    dict for {y insts} $rows {
      set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
      foreach left [lrange $insts 0 end-1] right [lrange $insts 1 end] {
        if {![string match sg13g2_sdfrbpq* [[$left getMaster] getName]]} continue
        if {[[$right getBBox] xMin] - [[$left getBBox] xMax] < $site} continue
        lassign [$right getLocation] x y
        $right setLocation [[$left getBBox] xMax] $y
        set moved [$right getName]
        break
      }
      if {$moved ne ""} break
    }
    puts "fault: moved $moved"
  }
  clock-layers {
    lassign [::trunk_segment] net x y1 y2
    ::add_wire $net Metal2 $x [expr {$y1 + [ord::microns_to_dbu 20]}] $x [expr {$y1 + [ord::microns_to_dbu 40]}]
    puts "fault: Metal2 wire on [$net getName]"
  }
  clock-spacing {
    lassign [::trunk_segment] net x y1 y2
    set offset [expr {[[$tech findLayer Metal4] getWidth] + [ord::microns_to_dbu 0.30]}]
    set other [::signal_net]
    ::add_wire $other Metal4 [expr {$x + $offset}] [expr {$y1 + [ord::microns_to_dbu 20]}] \
      [expr {$x + $offset}] [expr {$y1 + [ord::microns_to_dbu 40]}]
    puts "fault: [$other getName] beside [$net getName]"
  }
  reserved-tracks {
    set pitch [[$tech findLayer Metal4] getPitch]
    set x [expr {$::env(RESERVED_TRACK_PHASE) * $pitch + 400 * $pitch}]
    set y [ord::microns_to_dbu 20]
    set other [::signal_net]
    ::add_wire $other Metal4 $x $y $x [expr {$y + [ord::microns_to_dbu 10]}]
    puts "fault: [$other getName] on the reserved track at [ord::dbu_to_microns $x] um"
  }
  reserved-fill {
    # a fill shape moved onto Metal4 between two reserved tracks, trimmed to
    # the 0.31 um that the block's own wires keep from their centre lines
    set metal4 [$tech findLayer Metal4]
    set pitch [$metal4 getPitch]
    set keep [expr {[$metal4 getWidth] / 2 + [$metal4 getSpacing]}]
    set fill [::outside_fill]
    set rect [$fill getRect]
    set phase [expr {$::env(RESERVED_TRACK_PHASE) * $pitch}]
    set track [expr {$phase + ([$rect xMin] - $phase) / (4 * $pitch) * 4 * $pitch}]
    odb::dbFill_create $block 0 0 $metal4 [expr {$track + $keep}] [$rect yMin] \
      [expr {$track + 4 * $pitch - $keep}] [$rect yMax]
    odb::dbFill_destroy $fill
    puts "fault: fill at [::um_box $rect] moved onto Metal4 beside the reserved track at [ord::dbu_to_microns $track] um"
  }
  clock-fill {
    # a fill shape moved onto Metal4 0.60 um from a trunk: clear of the kit's
    # fill-to-metal space, inside twice that
    lassign [::trunk_segment] net x y1 y2 width
    set fill [::outside_fill]
    set rect [$fill getRect]
    set right [expr {$x - $width / 2 - [ord::microns_to_dbu 0.60]}]
    set bottom [expr {$y1 + [ord::microns_to_dbu 20]}]
    odb::dbFill_create $block 0 0 [$tech findLayer Metal4] [expr {$right - min([$rect dx], [$rect dy])}] $bottom \
      $right [expr {$bottom + max([$rect dx], [$rect dy])}]
    odb::dbFill_destroy $fill
    puts "fault: fill at [::um_box $rect] moved onto Metal4 0.6 um beside [$net getName]"
  }
  dummy-tracks {
    # the first dummy moved towards its nearer reserved centre line until
    # its edge is 0.30 um from it, inside the 0.31 um that the narrowest
    # dummy keeps
    set pitch [[$tech findLayer Metal4] getPitch]
    set offset [expr {$::env(RESERVED_TRACK_PHASE) * $pitch / $dummy_scale}]
    set step [expr {4 * $pitch / $dummy_scale}]
    lassign [lindex $dummies 0] x1 y1 x2 y2
    set left [expr {$offset + ($x1 - $offset) / $step * $step}]
    set shift [expr {$x1 - $left <= $left + $step - $x2 ? $left + 300 - $x1 : $left + $step - 300 - $x2}]
    lset dummies 0 [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
    puts "fault: dummy at ($x1, $y1) moved by $shift nm towards the reserved track"
  }
  dummy-trunks {
    # the first dummy moved beside a trunk, 0.20 um wide and 0.60 um from
    # it: clear of the fill space, inside twice that
    lassign [::trunk_segment] net x y1 y2 width
    set right [expr {($x - $width / 2) / $dummy_scale - 600}]
    set bottom [expr {($y1 + [ord::microns_to_dbu 20]) / $dummy_scale}]
    lset dummies 0 [list [expr {$right - 200}] $bottom $right [expr {$bottom + 2000}]]
    puts "fault: dummy moved 0.6 um beside [$net getName]"
  }
  dummy-shapes {
    # the first dummy narrowed to 0.15 um
    lassign [lindex $dummies 0] x1 y1 x2 y2
    lset dummies 0 [list $x1 $y1 [expr {$x1 + 150}] $y2]
    puts "fault: dummy at ($x1, $y1) narrowed to 0.15 um"
  }
  dummy-metal {
    # the first dummy moved 0.30 um beside a signal wire on Metal4, at a
    # place where no other Metal4 shape comes nearer
    set metal4 {}
    set wires {}
    foreach net [$block getNets] {
      foreach shape [::net_shapes $net] {
        lassign $shape layer x1 y1 x2 y2 via
        if {$layer ne "Metal4"} continue
        lappend metal4 [list $x1 $y1 $x2 $y2]
        if {!$via && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL" && $y2 - $y1 > 5000} {
          lappend wires [list [$net getName] $x1 $y1]
        }
      }
    }
    set found ""
    foreach wire $wires {
      lassign $wire name x y
      set box [list [expr {$x - 500}] $y [expr {$x - 300}] [expr {$y + 2000}]]
      lassign $box u1 v1 u2 v2
      set clear 1
      foreach shape $metal4 {
        lassign $shape x1 y1 x2 y2
        if {$x2 > $u1 - 300 && $x1 < $u2 + 300 && $y2 > $v1 - 300 && $y1 < $v2 + 300 && $x1 != $x} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set found [list $name {*}$box]
        break
      }
    }
    if {$found eq ""} { error "no Metal4 signal wire with room beside it" }
    lassign $found name u1 v1 u2 v2
    lset dummies 0 [list [expr {$u1 / $dummy_scale}] [expr {$v1 / $dummy_scale}] [expr {$u2 / $dummy_scale}] \
      [expr {$v2 / $dummy_scale}]]
    puts "fault: dummy moved 0.3 um beside $name"
  }
  dummy-memories {
    # the first dummy moved 10 um beside a memory, inside its 20 um halo
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set left [expr {[$box xMax] / $dummy_scale + 10000}]
      set bottom [expr {[$box yMin] / $dummy_scale}]
      lset dummies 0 [list $left $bottom [expr {$left + 200}] [expr {$bottom + 2000}]]
      puts "fault: dummy moved 10 um beside [$inst getName]"
      break
    }
  }
  dummy-outline {
    # the first dummy moved to 0.50 um from the outline's left edge
    lassign [lindex $dummies 0] x1 y1 x2 y2
    set left [expr {[[$block getDieArea] xMin] / $dummy_scale + 500}]
    lset dummies 0 [list $left $y1 [expr {$left + $x2 - $x1}] $y2]
    puts "fault: dummy at ($x1, $y1) moved to 0.5 um from the left edge"
  }
  default {
    error "unknown fault $fault"
  }
}
write_def $::env(FAULT_DEF)
set channel [open $::env(FAULT_DUMMY) w]
foreach box $dummies { puts $channel "Metal4 [join $box]" }
close $channel
