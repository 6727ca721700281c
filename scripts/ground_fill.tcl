# GROUNDED FILL
# The extraction leaves fill objects out, so this copy of a final layout
# carries each metal fill shape as a VSS shape instead, which it does extract.
# The copy is for measuring the effect of fill only.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(FILLED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ground [$block findNet VSS]
if {$ground eq "NULL"} { error "ground fill: no net VSS" }
set swire [odb::dbSWire_create $ground ROUTED]
set stream [open $::env(METAL_FILL_FILE)]
set count 0
while {[gets $stream line] >= 0} {
  if {[scan $line "%s %d %d %d %d" name x1 y1 x2 y2] != 5} { error "ground fill: cannot read '$line'" }
  odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 STRIPE
  incr count
}
close $stream
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
write_def $::env(GROUNDED_DEF)
puts "ground fill: $count shapes on VSS in $::env(GROUNDED_DEF)"
