source $::env(PROJECT_DIR)/flow/common/padding.tcl
source $::env(PROJECT_DIR)/flow/common/free_spare_flops.tcl

# CLOCK TRUNK OF CLK_CORE
# clk_core enters at the bottom centre. A root buffer there feeds a left and a
# right buffer along the bottom strip, which feed one buffer under each
# partition's clock pin, the taps of the bottom strip, and a riser up the
# channel between partitions 1 and 2 to the taps of the top strip. Each strip
# has one tap for its clock gates and one for its other registers, because
# the tree builder does not balance the trees behind the gates against the
# rest. It then builds only the taps' trees, the gated ones and clk_link's,
# so the trunk keeps this shape.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round($::env(ROW_HEIGHT) * $dbu)}]
set trunk_master [$db findMaster sg13g2_buf_16]
set branch_master [$db findMaster sg13g2_buf_8]

set clock_term [$block findBTerm clk_core]
set clock_net [$clock_term getNet]
set partition_bottom [expr {round($::env(PARTITION_Y) * $dbu)}]
set partition_top [expr {$partition_bottom + round($::env(PARTITION_HEIGHT) * $dbu)}]
set partition_width [expr {[[$db findMaster cru_partition] getWidth] / double($dbu)}]
set channel_x [expr {round(($::env(PARTITION_X0) + 1.5 * $::env(PARTITION_PITCH) + 0.5 * $partition_width) * $dbu)}]
set strip_row [expr {($partition_bottom / $row_height - 2) * $row_height}]
set top_row [expr {($partition_top / $row_height + 2) * $row_height}]

# Makes a clock net of its own for a new buffer's output. The net takes the
# buffer's name with _net, since a netlist reader refuses a cell and a wire of
# one name.
proc ::trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# SINKS BY PLACE AND KIND
set partition_pins [dict create]
set sinks [dict create top_gates {} top_registers {} bottom_gates {} bottom_registers {}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [string range [$inst getName] end end] $iterm
    continue
  }
  set strip [expr {[lindex [$inst getLocation] 1] >= $partition_top ? "top" : "bottom"}]
  set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gates" : "registers"}]
  dict lappend sinks ${strip}_$kind $iterm
}

# Hangs the sinks of one kind on a tap of their own.
proc ::tap {name master x y input sinks} {
  set net [::trunk_buffer $name $master $x $y $input]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# ROOT AND BRANCHES
set pin_x [[[lindex [$clock_term getBPins] 0] getBBox] xMin]
set root [::trunk_buffer clk_core_root $trunk_master $pin_x 0 $clock_net]
proc ::between_pins {pins first second} {
  expr {([[[dict get $pins $first] getBBox] xMin] + [[[dict get $pins $second] getBBox] xMin]) / 2}
}
set left_x [::between_pins $partition_pins 0 1]
set right_x [::between_pins $partition_pins 2 3]
set left [::trunk_buffer clk_core_left $trunk_master $left_x $strip_row $root]
set right [::trunk_buffer clk_core_right $trunk_master $right_x $strip_row $root]

# PARTITIONS
# One buffer stands under each partition's clock pin, on the branch of its
# side, so that its delay can be trimmed against the registers' taps.
dict for {index iterm} $partition_pins {
  set box [$iterm getBBox]
  set feed [expr {$index < 2 ? $left : $right}]
  $iterm disconnect
  set net [::trunk_buffer clk_core_partition_$index $branch_master [$box xMin] $strip_row $feed]
  $iterm connect $net
}

# BOTTOM STRIP
foreach kind {gates registers} {
  ::tap clk_core_bottom_$kind $trunk_master $pin_x $row_height $root [dict get $sinks bottom_$kind]
}

# RISER AND TOP STRIP
# Buffers every quarter of the channel carry the clock up on Metal4 and
# Metal5 to the top strip's tap.
set net $root
set step [expr {($top_row - $strip_row) / 4}]
for {set stage 1} {$stage < 4} {incr stage} {
  set y [expr {($strip_row + $stage * $step) / $row_height * $row_height}]
  set net [::trunk_buffer clk_core_riser_$stage $trunk_master $channel_x $y $net]
}
foreach kind {gates registers} {
  ::tap clk_core_top_$kind $trunk_master $channel_x $top_row $net [dict get $sinks top_$kind]
}
$clock_net setSigType CLOCK
source $::env(PROJECT_DIR)/flow/top/link_trunk.tcl

# TREES
# The tree builder takes the taps of both clocks and every net behind a clock
# gate, which it would otherwise leave without a tree.
set tree_nets [list clk_core_top_gates_net clk_core_top_registers_net clk_core_bottom_gates_net clk_core_bottom_registers_net \
  {*}$::link_tree_nets]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(TOP_CTS_OPTIONS) [list -clk_nets $tree_nets]]
utl::info FLW 60 "clk_core trunk: [dict size $partition_pins] partitions, [join [lmap {tap list} $sinks {string cat "[llength $list] $tap"}] {, }]"
