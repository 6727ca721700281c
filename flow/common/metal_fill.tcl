# METAL FILL
# The fill drawn for this layout goes into the database as floating fill, so
# that the final extraction, the DEF and the GDS all carry it. The stage has
# already copied the routed database to its result when fill is off, so the
# result is written again here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stream [open $::env(METAL_FILL_FILE)]
set count 0
while {[gets $stream line] >= 0} {
  if {[scan $line "%s %d %d %d %d" name x1 y1 x2 y2] != 5} {
    error "metal fill: cannot read line '$line' of $::env(METAL_FILL_FILE)"
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "metal fill: no layer $name" }
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  incr count
}
close $stream
if {!$count} { error "metal fill: $::env(METAL_FILL_FILE) holds no fill" }
puts "metal fill: $count shapes from $::env(METAL_FILL_FILE)"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
