# SCAN PATH AFTER SPARE FLOPS
# The spare flops are kept from repair, and hold repair then leaves the scan
# path from a spare's output alone (the top missed hold in the shift mode at
# the fast corner by 4 ps there). Each spare flop reaches its scan successor
# through a delay cell, placed beside it by the placer. The delay cells are
# kept too, since the buffer removal before global placement took all of
# them out of the partition.
# A level whose spare chains meet hold without them sets SPARE_SCAN_DELAY
# to 0, to save the area.
if {!$::env(SPARE_SCAN_DELAY)} return

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delays 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set output [$inst findITerm Q]
  set chain_net [$output getNet]
  if {$chain_net eq "NULL"} {
    utl::error FLW 103 "spare flop [$inst getName] is in no scan chain"
  }
  set index [lindex [split [$inst getName] _] 1]
  set delay [odb::dbInst_create $block $delay_master scan_delay_spare_$index]
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_spare_${index}_q]
  $output disconnect
  $output connect $net
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $chain_net
  $delay setDoNotTouch 1
  incr delays
}
global_connect
utl::info FLW 104 "spares: $delays scan delay cells after the spare flops"
