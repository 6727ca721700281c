source [file join [file dirname [info script]] layout_rules.tcl]

# DESIGN
# CHECK_DEF names the layout to check; the default is the final DEF.
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(PROJECT_DIR)/build/partition/final/cru_partition.def"}]
::read_layout $layout
puts "layout: checking [file tail $layout]"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_um [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 0}]
set halo [ord::microns_to_dbu $halo_um]
set metal4 [$tech findLayer Metal4]
set failures 0

proc ::report {ok section message} {
  upvar #0 failures failures
  if {!$ok} { incr failures }
  puts [format "layout: %-4s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $section $message]
}
proc ::detail {message} { puts "layout: - $message" }
proc ::um {value} { format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

lassign [::layout_instances $block] macros cells

# UTILIZATION
# Placed standard-cell area, without fill, decap or tap cells, over the core
# less the macros and their halos. The level's target is its highest value,
# and the lowest is where the outline would be derived again. Only the
# partition has them.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set keep_out_area [::keep_out_area $core $macros $halo]
set free_area [expr {double([$core dx]) * [$core dy] - $keep_out_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set measured [format "%.1f%% (%d cells, %.0f um2 over %.0f um2 free of macros and %s um halos)" \
  $utilization [llength $cells] [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] $halo_um]
if {[info exists ::env(UTILIZATION_TARGET)]} {
  set highest $::env(UTILIZATION_TARGET)
  set lowest $::env(UTILIZATION_LOWEST)
  ::report [expr {$utilization <= $highest && $utilization >= $lowest}] utilization \
    "$measured, [format %.2f $utilization]% against at most $highest% and at least $lowest%"
} else {
  ::report 1 utilization "$measured, no target at this level"
}

# PADDING
# Scan flops, 4-input muxes, full adders and every cell with five or more
# signal pins keep one free site on each side. Fill cells may stand there.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_masters {}
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $padded_masters $name]} continue
  dict set padded_masters $name [expr {[llength [::padding_classes $master]] > 0}]
}
set rows {}
foreach inst $cells {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded_count 0
set crowded 0
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  set last [expr {[llength $row] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $row $i] x1 x2 inst
    if {![dict get $padded_masters [[$inst getMaster] getName]]} continue
    incr padded_count
    set neighbours {}
    if {$i > 0} { lappend neighbours [list [expr {$x1 - [lindex $row $i-1 1]}] [lindex $row $i-1 2]] }
    if {$i < $last} { lappend neighbours [list [expr {[lindex $row $i+1 0] - $x2}] [lindex $row $i+1 2]] }
    set tight [lmap item $neighbours { if {[lindex $item 0] >= $site} continue; set item }]
    if {[llength $tight]} {
      lassign [lindex $tight 0] gap other
      if {$crowded < 10} {
        ::detail "[$inst getName] ([[$inst getMaster] getName]) at [::um $x1] [::um $y] is [::um $gap] um from [$other getName] ([[$other getMaster] getName])"
      }
      incr crowded
    }
  }
}
::report [expr {$padded_count > 0 && $crowded == 0}] padding \
  "$crowded of $padded_count padded cells ([llength [lsearch -all [dict values $padded_masters] 1]] masters) lack a free site of [::um $site] um on a side"

# CLOCK NETS
lassign [::clock_network $block {clk_core clk_link}] clock_nets trunks
set reach [ord::microns_to_dbu $::pin_reach_um]

# CLOCK LAYERS
# Trunk wire lies on Metal4 and Metal5, with the double-spacing rule.
set trunk_wire 0
set stray_wire 0
set stray_nets 0
set access_stubs 0
set unruled 0
set trunk_shapes {}
foreach net $trunks {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_double"} {
    if {$unruled < 5} { ::detail "trunk [$net getName] has no double-spacing rule" }
    incr unruled
  }
  set pins [::pin_boxes $net]
  set strays 0
  foreach shape [::net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 via
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    if {$layer in {Metal4 Metal5}} {
      if {!$via} { incr trunk_wire $length }
      if {![::near_pin $x1 $y1 $x2 $y2 $pins $reach]} { lappend trunk_shapes [list [$net getName] {*}$shape] }
    } elseif {[::near_pin $x1 $y1 $x2 $y2 $pins $reach]} {
      if {!$via} { incr access_stubs }
    } else {
      if {$strays < 3} { ::detail "trunk [$net getName] has $layer wire at [::um $x1] [::um $y1] [::um $x2] [::um $y2]" }
      incr strays
      incr stray_wire $length
    }
  }
  if {$strays} { incr stray_nets }
}
::report [expr {$trunk_wire > 0 && $stray_nets == 0 && $unruled == 0}] clock-layers [format \
  "%d trunk nets of %d clock nets, %.0f um on Metal4 and Metal5, %.1f um elsewhere on %d nets, %d pin access stubs, %d without the rule" \
  [llength $trunks] [dict size $clock_nets] [expr {double($trunk_wire) / $dbu}] [expr {double($stray_wire) / $dbu}] \
  $stray_nets $access_stubs $unruled]

# CLOCK SPACING
# Every other shape on Metal4 and Metal5 keeps twice the layer's spacing from
# trunk wire away from pins: other nets' wires and vias, supply wires and
# vias, and the block's pins.
set bin [ord::microns_to_dbu 20]
set others [::index_shapes $block {Metal4 Metal5} $bin]
set close 0
set nearest ""
foreach item $trunk_shapes {
  lassign $item owner layer x1 y1 x2 y2
  set need [expr {2 * [[$tech findLayer $layer] getSpacing]}]
  set seen {}
  for {set bx [expr {($x1 - $need) / $bin}]} {$bx <= ($x2 + $need) / $bin} {incr bx} {
    for {set by [expr {($y1 - $need) / $bin}]} {$by <= ($y2 + $need) / $bin} {incr by} {
      if {![dict exists $others "$layer,$bx,$by"]} continue
      foreach other [dict get $others "$layer,$bx,$by"] {
        lassign $other name u1 v1 u2 v2
        if {$name eq $owner} continue
        set dx [expr {max(0, max($u1 - $x2, $x1 - $u2))}]
        set dy [expr {max(0, max($v1 - $y2, $y1 - $v2))}]
        set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$gap < $need && ![dict exists $seen $other]} {
          dict set seen $other 1
          if {$close < 10} {
            ::detail "trunk $owner on $layer at [::um $x1] [::um $y1] is [::um $gap] um from $name"
          }
          incr close
        }
      }
    }
  }
}
::report [expr {[llength $trunk_shapes] > 0 && $close == 0}] clock-spacing \
  "[llength $trunk_shapes] trunk shapes on Metal4 and Metal5, $close closer than twice the spacing to another net"

# RESERVED TRACKS
# One Metal4 track in four, from x = RESERVED_TRACK_PHASE tracks, stays free
# outside the macros: no shape may come nearer its centre line than half a
# wire width plus the spacing.
set pitch [$metal4 getPitch]
set keep_out [expr {[$metal4 getWidth] / 2 + [$metal4 getSpacing]}]
set phase $::env(RESERVED_TRACK_PHASE)
set macro_boxes [lmap inst $macros { $inst getBBox }]
set checked 0
set blocked 0
foreach key [dict keys $others Metal4,*] {
  foreach other [dict get $others $key] {
    lassign $other owner x1 y1 x2 y2
    set id "$owner,$x1,$y1,$x2,$y2"
    if {[info exists counted($id)]} continue
    set counted($id) 1
    incr checked
    if {[::in_macro $x1 $y1 $x2 $y2 $macro_boxes]} continue
    if {[::on_reserved $x1 $x2 $pitch $keep_out $phase]} {
      if {$blocked < 10} { ::detail "$owner on Metal4 at [::um $x1]..[::um $x2] [::um $y1]..[::um $y2]" }
      incr blocked
    }
  }
}
::report [expr {$checked > 0 && $blocked == 0}] reserved-tracks \
  "$checked Metal4 shapes, $blocked within [::um $keep_out] um of a reserved track outside the macros"

puts "layout: [expr {$failures ? "FAIL" : "PASS"}]"
