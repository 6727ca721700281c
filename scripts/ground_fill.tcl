# GROUNDED FILL
# The extraction leaves fill objects out, and the drawn dummy metal is in the
# GDS alone, so this copy of a final layout carries each shape of the shape
# files (the metal fill and the dummy metal) as a VSS shape instead, which it
# does extract. The copy is for timing with fill only.
set files $::env(GROUND_SHAPE_FILES)
foreach file $files {
  if {![file readable $file]} { error "ground fill: no file $file" }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(FILLED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ground [$block findNet VSS]
if {$ground eq "NULL"} { error "ground fill: no net VSS" }

# SHAPES
set swire [odb::dbSWire_create $ground ROUTED]
set drawn {}
foreach file $files {
  set stream [open $file]
  set layers {}
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2] || $x2 <= $x1 || $y2 <= $y1} {
      error "ground fill: cannot read '$line' in $file"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "ground fill: $name is no routing layer ($file)" }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    dict set drawn "$name $x1 $y1 $x2 $y2" 1
    dict incr layers $name
  }
  close $stream
  set count [tcl::mathop::+ 0 {*}[dict values $layers]]
  if {$count == 0} { error "ground fill: $file holds no shapes" }
  puts "ground fill: [file tail $file] $count shapes on VSS ([join [lmap {name number} $layers { list $name $number }] {, }])"
}

# Every fill object of the database must be among the shapes drawn, so that
# no fill stays out of the extraction.
set fills [$block getFills]
set missing 0
foreach fill $fills {
  set box [$fill getRect]
  if {![dict exists $drawn "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]} { incr missing }
  odb::dbFill_destroy $fill
}
if {$missing} { error "ground fill: $missing of [llength $fills] fill objects of the database are in no shape file" }
puts "ground fill: [llength $fills] fill objects of the database replaced"

if {[info exists ::env(GROUNDED_DEF)]} {
  write_def $::env(GROUNDED_DEF)
}

# EXTRACTION
# The same extraction as the flow's final report, with the platform's rules.
if {[info exists ::env(GROUNDED_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(GROUNDED_SPEF)
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
  }
  puts "ground fill: $routed routed signal nets in [$block getName]"
}
