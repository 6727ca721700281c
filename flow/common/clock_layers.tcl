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
# and layers. The layers of the trunk nets are set in route_layers.tcl.
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set register [expr {[$master isBlock] || [$master findMTerm Q] ne "NULL"}]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $register} { set leaf 1; break }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_double -net [$net getName]
  incr trunks
}
puts "clock layers: $trunks clock nets above the leaf level on Metal4-Metal5 with rule clock_double"
