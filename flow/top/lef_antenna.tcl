# PORT ANTENNA FIGURES IN THE ABSTRACT
# The abstract writer gives a pin's metal only on the pin's layer and above,
# and nothing where the router dropped from the pin to a lower layer at
# once. Every signal pin is given here what the writer left out, from the
# database: the diffusion and gate areas from the cells' LEF on the port's
# net, and the metal of the net on each layer, with the Metal1 of the cells'
# own pins, which the kit's ratios count too. Via shapes are not counted.
# Figures that the writer gave are kept as they are.
set block [ord::get_db_block]
set file $::env(VIEW_DIR)/cru.lef
set channel [open $file]
set text [read $channel]
close $channel

# Sums the areas of a list of {area layer} pairs.
proc ::area_sum {pairs} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 0]}]
  }
  return $sum
}

set added [dict create diffusion 0 gate 0 metal 0]
set pins 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set start [string first "\n  PIN $name\n" $text]
  set end [string first "\n  END $name\n" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 33 "the abstract has no pin $name"
  }
  set body [string range $text $start $end]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

  # AREAS ON THE NET
  set diffusion 0.0
  set gate 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set diffusion [expr {$diffusion + [::area_sum [$mterm getDiffArea]]}]
    if {[$mterm hasDefaultAntennaModel]} {
      set gate [expr {$gate + [::area_sum [[$mterm getDefaultAntennaModel] getGateArea]]}]
    }
  }
  set metal {}
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "Metal1"} continue
        dict set metal Metal1 [expr {([dict exists $metal Metal1] ? [dict get $metal Metal1] : 0.0)
          + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      dict set metal $layer [expr {([dict exists $metal $layer] ? [dict get $metal $layer] : 0.0)
        + [ord::dbu_to_microns [$shape getDX]] * [ord::dbu_to_microns [$shape getDY]]}]
    }
  }

  # MISSING LINES
  set lines {}
  foreach layer [lsort [dict keys $metal]] {
    if {[regexp "ANTENNAPARTIALMETALAREA \[^;\]* LAYER $layer ;" $body]} continue
    lappend lines [format "    ANTENNAPARTIALMETALAREA %.6f LAYER %s ;" [dict get $metal $layer] $layer]
    dict incr added metal
  }
  if {$diffusion > 0 && ![string match *ANTENNADIFFAREA* $body]} {
    lappend lines [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diffusion $pin_layer]
    dict incr added diffusion
  }
  if {$gate > 0 && ![string match *ANTENNAGATEAREA* $body]} {
    lappend lines [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate $pin_layer]
    dict incr added gate
  }
  if {![llength $lines]} continue

  # The new lines follow the pin's USE line. They come before any
  # ANTENNAMODEL line, so a gate area falls under the default oxide.
  if {![regexp -indices {\n    USE [A-Z]+ ;} $body use]} {
    utl::error FLW 34 "pin $name of the abstract has no USE line"
  }
  set at [expr {$start + [lindex $use 1] + 1}]
  set text [string replace $text $at $at "\n[join $lines \n]\n"]
  incr pins
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "views: antenna figures added on $pins pins: [dict get $added diffusion] diffusion, [dict get $added gate] gate,\
  [dict get $added metal] metal layers"
