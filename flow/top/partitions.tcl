# PARTITIONS
# Four copies side by side, left to right by index, all R0, on a pitch that is
# a whole number of reserved-track periods. They stand on the bottom strip.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cru_partition"} {
    lappend partitions $inst
  }
}
set partitions [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 1 "expected four cru_partition instances, found [llength $partitions]"
}

set index 0
foreach inst $partitions {
  set name [$inst getName]
  if {$name ne "u_partition_$index"} {
    utl::error FLW 2 "partition $index is named $name"
  }
  set x [expr {$::env(PARTITION_X0) + $index * $::env(PARTITION_PITCH)}]
  place_macro -macro_name $name -location [list $x $::env(PARTITION_Y)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
