# DOUBLE SPACING RULE
set tech [ord::get_db_tech]
set spacing {}
foreach name {Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend spacing $name [expr {2.0 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
if {[[ord::get_db_block] findNonDefaultRule clock_double] eq "NULL"} {
  create_ndr -name clock_double -spacing $spacing
}

# TRUNK NETS
# Leaf nets, which reach register and memory clock pins, keep the normal rule
# and layers. The layers of the trunk nets are set in route_layers.tcl. The
# memories' LEF marks their clock pins as signals, so an input of a block on a
# clock net counts as a clock pin when the pin lies below Metal4, as the
# memories' pins do. A hardened partition's clock pin is on Metal4 and leads
# into the partition's own tree, so the net that reaches it is a trunk.
set metal4_level [[$tech findLayer Metal4] getRoutingLevel]
proc pin_below_level {mterm level} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $level} { return 1 }
    }
  }
  return 0
}
set ::clock_trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set flop_clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master findMTerm Q] ne "NULL"}]
    set block_input [expr {[$master isBlock] && [$iterm isInputSignal]
      && [pin_below_level [$iterm getMTerm] $metal4_level]}]
    if {$flop_clock || $block_input} { set leaf 1; break }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_double -net [$net getName]
  lappend ::clock_trunks [$net getName]
}
puts "clock layers: [llength $::clock_trunks] clock nets above the leaf level on Metal4-Metal5 with rule clock_double"

# The router's clock layer range leaves out nets that drive clock gates, which
# it takes for register clock pins. CLOCK_TRUNK_TCL gives every trunk its
# layers by the router's own command.
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}
