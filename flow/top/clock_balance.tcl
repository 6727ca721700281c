# BALANCE AGAINST THE PARTITIONS
# A partition's registers are clocked its own insertion delay after its clock
# pin, as its slow timing view gives it (max_clock_tree_path). The top's taps
# are built without that delay in view, and those of the clock gates and of
# the other registers apart, so each tap gets a chain of buffers in front of
# it until the mean arrival of its registers meets the partitions' mean.
set view [open $::env(PARTITION_VIEWS)/cru_partition_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
  utl::error FLW 70 "the partition's slow view gives no max_clock_tree_path"
}

set block [ord::get_db_block]
set taps {clk_core_top_gates clk_core_top_registers clk_core_bottom_gates clk_core_bottom_registers}
estimate_parasitics -placement

# Follows a clock pin up through gates, buffers and inverters to its tap.
proc ::tap_of {iterm taps} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[$inst getName] in $taps} { return [$inst getName] }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc ::tap_means {taps {clock clk_core}} {
  set sums {}
  set counts {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set tap [::tap_of [$inst findITerm CLK] $taps]
    if {$tap eq ""} continue
    dict set sums $tap [expr {([dict exists $sums $tap] ? [dict get $sums $tap] : 0.0) + [get_property $pin arrival_max_rise]}]
    dict incr counts $tap
  }
  dict map {tap sum} $sums { expr {$sum / [dict get $counts $tap]} }
}

set partition_sum 0.0
foreach index {0 1 2 3} {
  set partition_sum [expr {$partition_sum + [get_property [get_pins u_partition_$index/clk_core] arrival_max_rise] + $insertion}]
}
set target [expr {$partition_sum / 4}]

# One stage of the chain is a trunk buffer with the short wire to the next.
# Stacked stages come out a little faster, so a second pass tops them up.
# Each stage stands one row further into the strip than the last. Piled at
# the tap, the top strip's stages filled the mouth of the centre channel,
# where their trunks on Metal4 overflowed the few vertical tracks.
set stage_delay 0.15
set master [[ord::get_db] findMaster sg13g2_buf_16]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  dict for {tap mean} [::tap_means $taps] {
    set stages [expr {int(round(($target - $mean) / $stage_delay))}]
    utl::info FLW 71 [format "%s: registers at %.3f ns, partition registers at %.3f ns, %d stages added" \
      $tap $mean $target [expr {max(0, $stages)}]]
    set tap_inst [$block findInst $tap]
    lassign [$tap_inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set input [[$tap_inst findITerm A] getNet]
      set name [format "%s_delay_%d_%d" $tap $pass $stage]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x [expr {$y + ($pass * 4 + $stage + 1) * $row_height}]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$tap_inst findITerm A] disconnect
      [$inst findITerm A] connect $input
      [$inst findITerm X] connect $net
      [$tap_inst findITerm A] connect $net
      incr added
    }
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
dict for {tap mean} [::tap_means $taps] {
  utl::info FLW 72 [format "%s: registers now at %.3f ns" $tap $mean]
}
