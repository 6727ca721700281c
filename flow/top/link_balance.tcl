# BALANCE OF CLK_LINK
# The registers' tap gets trunk buffers in front of it until its registers'
# mean arrival meets that of the registers behind the clock gates. Both
# groups hold port registers of the command and readout streams.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stage_delay 0.15
set taps {clk_link_gates clk_link_registers}
set tap_inst [$block findInst clk_link_registers]
lassign [$tap_inst getLocation] x y

for {set pass 0} {$pass < 3} {incr pass} {
  set means [::tap_means $taps clk_link]
  set stages [expr {int(round(([dict get $means clk_link_gates] - [dict get $means clk_link_registers]) / $stage_delay))}]
  utl::info FLW 73 [format "clk_link: registers at %.3f ns, gated registers at %.3f ns, %d stages added" \
    [dict get $means clk_link_registers] [dict get $means clk_link_gates] [expr {max(0, $stages)}]]
  if {$stages <= 0} break
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [[$tap_inst findITerm A] getNet]
    set name [format "clk_link_registers_delay_%d_%d" $pass $stage]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x [expr {$y + ($pass * 4 + $stage + 1) * $row_height}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$tap_inst findITerm A] disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    [$tap_inst findITerm A] connect $net
  }
  detailed_placement
  estimate_parasitics -placement
}
set means [::tap_means $taps clk_link]
utl::info FLW 74 [format "clk_link: registers now at %.3f ns, gated registers at %.3f ns" \
  [dict get $means clk_link_registers] [dict get $means clk_link_gates]]
