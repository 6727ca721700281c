set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set channel [ord::microns_to_dbu $::env(BANK_CHANNEL)]
set bank_gap [ord::microns_to_dbu $::env(BANK_GAP)]
set bottom_strip [ord::microns_to_dbu $::env(BOTTOM_STRIP)]
set top_strip [ord::microns_to_dbu $::env(TOP_STRIP)]

proc ::macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc ::row_floor {y core row_height} {
  expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}
}

proc ::place_memory {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "macro: %-60s %-4s at %.2f %.2f" [$inst getName] $orient \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# BANK PAIRS
# The two macros of a bank share their address nets. Pair each histogram
# macro with the one that shares the most nets with it.
set histogram [::macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist]
set calibration [::macros_of $block RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $histogram] != 4 || [llength $calibration] != 1} {
  utl::error FLW 1 "expected four histogram macros and one calibration macro"
}
proc ::shared_nets {a b} {
  set nets {}
  foreach iterm [$a getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
  }
  set count 0
  foreach iterm [$b getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $nets [$net getName]]} { incr count }
  }
  return $count
}
set first [lindex $histogram 0]
set partner [lindex $histogram 1]
foreach other [lrange $histogram 2 end] {
  if {[::shared_nets $first $other] > [::shared_nets $first $partner]} { set partner $other }
}
set bank_0 [list $first $partner]
set bank_1 [lmap inst $histogram { if {$inst in $bank_0} continue; set inst }]

# PLACEMENT
# From the bottom: the bottom strip, bank 1, bank 0, the cluster table rows,
# the calibration memory and the input strip, all against the left edge. In a
# bank the lower macro is mirrored so that its pins face those of the upper
# one across the channel that holds the bank's logic.
set macro_height [[[lindex $histogram 0] getMaster] getHeight]
set x [$core xMin]
set y [::row_floor [expr {[$core yMin] + $bottom_strip}] $core $row_height]
foreach bank [list $bank_1 $bank_0] {
  ::place_memory [lindex $bank 1] $x $y MX
  set y [::row_floor [expr {$y + $macro_height + $channel}] $core $row_height]
  ::place_memory [lindex $bank 0] $x $y R0
  set y [::row_floor [expr {$y + $macro_height + $bank_gap}] $core $row_height]
}
set banks_top [expr {$y - $bank_gap}]

set calibration_height [[$calibration getMaster] getHeight]
set y [::row_floor [expr {[$core yMax] - $top_strip - $calibration_height}] $core $row_height]
::place_memory $calibration $x $y R0

set table_room [expr {$y - $banks_top - 2 * $halo}]
if {$table_room < 10 * $row_height} {
  utl::error FLW 2 "no room between the histogram banks and the calibration memory"
}
puts "macro: [ord::dbu_to_microns $table_room] um of rows between the banks and the calibration memory"
