set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(TIE_REACH) * $dbu)}]

# FANOUT LIMIT
# The library's default max_fanout, read from the first Liberty file.
set fanout ""
set channel [open [lindex $::env(LIB_FILES) 0]]
while {[gets $channel line] >= 0} {
  if {[regexp {default_max_fanout\s*:\s*([0-9.]+)} $line - fanout]} break
}
close $channel
if {$fanout eq ""} { utl::error FLW 102 "ties: no default_max_fanout in [lindex $::env(LIB_FILES) 0]" }
set fanout [expr {int($fanout)}]

# Spares and their tie nets are held against the resizer, and the database
# refuses to connect their pins, so they are released here and kept again.
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend kept_insts $inst; $inst setDoNotTouch 0 }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend kept_nets [$net getName]; $net setDoNotTouch 0 }
}

proc ::count_ties {block masters} {
  set ties 0
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    incr ties
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { incr pins }
      }
    }
  }
  list $ties $pins
}
set masters [list [lindex $::env(TIE_HIGH) 0] [lindex $::env(TIE_LOW) 0]]
lassign [::count_ties $block $masters] ties_before pins_before

# GROUPS
# For each constant, a tie that already drives the fanout limit within the
# reach stays as it is. The other loads are swept in bands of the reach, left
# to right and back. The first free load of the sweep takes the nearest free
# loads within the reach, up to the fanout limit, and the tie nearest their
# centre is kept for them. Nets that also reach a port are left as they are.
set legalize {}
set removed 0
set full 0
foreach spec [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
  lassign $spec master_name port
  set loads {}
  set ties {}
  set used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set own {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      lappend own [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $inst]
    }
    if {[llength $own] == $fanout} {
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $own {lindex $load 0}]] / double($fanout)}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $own {lindex $load 1}]] / double($fanout)}]
      set spread [tcl::mathfunc::max {*}[lmap load $own {expr {hypot([lindex $load 0] - $centre_x, [lindex $load 1] - $centre_y)}}]]
      if {$spread <= $reach} {
        dict set used $inst 1
        incr full
        continue
      }
    }
    lappend ties $inst
    lappend loads {*}$own
  }

  set bins {}
  foreach load $loads {
    dict lappend bins "[expr {[lindex $load 0] / $reach}] [expr {[lindex $load 1] / $reach}]" $load
  }
  set order {}
  set turn 0
  foreach band [lsort -integer -unique [lmap load $loads {expr {[lindex $load 1] / $reach}}]] {
    set row [lsort -integer -index 0 [lmap load $loads { if {[lindex $load 1] / $reach != $band} continue; set load }]]
    if {$turn} { set row [lreverse $row] }
    lappend order {*}$row
    set turn [expr {!$turn}]
  }

  set taken {}
  foreach seed $order {
    lassign $seed seed_x seed_y seed_iterm
    if {[dict exists $taken $seed_iterm]} continue
    set bin_x [expr {$seed_x / $reach}]
    set bin_y [expr {$seed_y / $reach}]
    set near {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
        if {![dict exists $bins $key]} continue
        foreach load [dict get $bins $key] {
          lassign $load x y iterm
          if {[dict exists $taken $iterm]} continue
          set distance [expr {hypot($x - $seed_x, $y - $seed_y)}]
          if {$distance <= $reach} { lappend near [list $distance $load] }
        }
      }
    }
    set group [lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$fanout - 1}]] {lindex $entry 1}]
    set centre_x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]

    set tie ""
    set best 1e18
    foreach load $group {
      set candidate [lindex $load 3]
      if {[dict exists $used $candidate]} continue
      lassign [$candidate getLocation] x y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $best} { set best $distance; set tie $candidate }
    }
    if {$tie eq ""} {
      set tie [odb::dbInst_create $block [$db findMaster $master_name] tie_shared_[llength $legalize]]
      set net [odb::dbNet_create $block tie_shared_[llength $legalize]_net]
      [$tie findITerm $port] connect $net
    }
    dict set used $tie 1
    set net [[$tie findITerm $port] getNet]
    foreach load $group {
      set iterm [lindex $load 2]
      dict set taken $iterm 1
      if {[$iterm getNet] eq $net} continue
      $iterm disconnect
      $iterm connect $net
    }
    $tie setLocation $centre_x $centre_y
    $tie setPlacementStatus PLACED
    lappend legalize $tie
  }

  # ties left without loads
  foreach tie $ties {
    if {[dict exists $used $tie]} continue
    set net [[$tie findITerm $port] getNet]
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    incr removed
  }
}
global_connect

# KEEP AGAIN
foreach inst $kept_insts { $inst setDoNotTouch 1 }
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# Every tie net is kept as well: the repair after the clock tree would
# otherwise give each far pin a tie of its own again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $masters} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# LEGALIZE
detailed_placement
optimize_mirroring
utl::info FLW 103 "ties: placement check after sharing: [check_placement -verbose]"

lassign [::count_ties $block $masters] ties_after pins_after
utl::info FLW 104 "ties: $ties_before ties for $pins_before tied pins before sharing, $ties_after for $pins_after after\
  ($full full ties kept, $removed removed, fanout limit $fanout, reach $::env(TIE_REACH) um)"
