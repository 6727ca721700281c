set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lead $::env(SRAM_CLOCK_SKEW)

proc ::sram_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Puts a buffer in front of the given loads of a net, at the place of the
# first load, and returns it.
proc ::sram_clock_delay {name master loads} {
  set net [[lindex $loads 0] getNet]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set inst [::sram_clock_buffer $name $master $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$inst findITerm X] getNet]
  }
  return $inst
}

proc ::sram_clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 20 "no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# ROOT
set port [$block findBTerm clk_core]
set root_net [$port getNet]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMax] + 2 * $row_height}]

# SINK GROUPS
# Clock pins within 200 um of each other (the two macros of a bank face each
# other across their channel) share one leaf buffer.
set reach [ord::microns_to_dbu 200]
set groups {}
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set joined 0
  for {set g 0} {$g < [llength $groups]} {incr g} {
    lassign [lindex $groups $g] gx gy members
    if {abs($x - $gx) + abs($y - $gy) < $reach} {
      lset groups $g [list $gx $gy [concat $members [list $iterm]]]
      set joined 1
      break
    }
  }
  if {!$joined} { lappend groups [list $x $y [list $iterm]] }
}
set groups [lsort -integer -index 1 $groups]

# TRUNK AND LEAVES
# One trunk net climbs the side column from the root buffer at the clock pin.
# At the height of each group a tap buffer drives the branch across to a leaf
# buffer amid the group's pins, so every group is three buffers deep.
set branch_root [::sram_clock_buffer sram_clock_root sg13g2_buf_16 $root_x $root_y $root_net]
set trunk_net [[$branch_root findITerm X] getNet]
set leaves {}
set index 0
foreach group $groups {
  lassign $group gx gy members
  set xs [lmap iterm $members { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $members { lindex [$iterm getAvgXY] 2 }]
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set tap [::sram_clock_buffer sram_clock_tap_$index sg13g2_buf_8 $root_x $cy $trunk_net]
  set leaf [::sram_clock_buffer sram_clock_leaf_$index sg13g2_buf_4 $cx $cy [[$tap findITerm X] getNet]]
  foreach iterm $members {
    $iterm connect [[$leaf findITerm X] getNet]
  }
  lappend leaves [list $leaf $members]
  incr index
}
global_connect
detailed_placement

# BALANCE
# Each leaf gets buffers in front of it until its pins are clocked the given
# lead ahead of the registers' mean arrival at the slow corner. A buffer adds
# about 0.1 ns, so a leaf stops once it is within 0.06 ns below the aim, and
# only a group more than 0.1 ns late delays the register tree at its root.
# The two bounds differ so that the loop cannot swing between them.
set delays 0
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk_core slow]
  set target [expr {$mean - $lead}]
  set arrivals {}
  foreach leaf $leaves {
    lassign $leaf inst members
    set times [lmap iterm $members {
      ::sram_clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow
    }]
    lappend arrivals [tcl::mathfunc::max {*}$times]
  }
  if {!$round} {
    puts "sram clock: first arrivals [lmap a $arrivals { format %.3f $a }] ns, aim [format %.3f $target] ns"
  }
  set changed 0
  if {[tcl::mathfunc::max {*}$arrivals] > $target + 0.1} {
    set loads [lmap iterm [$root_net getITerms] {
      if {[$iterm getInst] eq $branch_root} continue
      set iterm
    }]
    ::sram_clock_delay sram_clock_register_delay_$delays sg13g2_buf_2 $loads
    incr delays
    set changed 1
  } else {
    foreach leaf $leaves arrival $arrivals {
      if {$arrival >= $target - 0.06} continue
      set input [[lindex $leaf 0] findITerm A]
      ::sram_clock_delay sram_clock_delay_$delays sg13g2_buf_2 [list $input]
      incr delays
      set changed 1
    }
  }
  if {!$changed} break
  global_connect
  detailed_placement
}
foreach leaf $leaves arrival $arrivals {
  puts [format "sram clock: %-20s %d pins at %.3f ns, %.3f ns ahead of the register mean %.3f ns" \
    [[lindex $leaf 0] getName] [llength [lindex $leaf 1]] $arrival [expr {$mean - $arrival}] $mean]
}
puts "sram clock: [llength $leaves] leaves, $delays delay buffers, $round rounds"

foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} { set_dont_touch [$inst getName] }
}
