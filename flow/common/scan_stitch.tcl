set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Removes a net that nothing reads, with the cells that drive only it, back
# to the tie. Synthesis buffers the tied scan outputs, so a tie left behind a
# removed buffer would drive nothing.
proc ::scan_remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    ::scan_remove_unread $input
  }
}

proc ::scan_serpentine {flops band upward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set bands [lsort -integer [dict keys $rows]]
  if {!$upward} { set bands [lreverse $bands] }
  set turn 0
  foreach row $bands {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$turn} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set turn [expr {!$turn}]
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, whose output may
# be metastable when the chain is unloaded.
proc ::scan_first_stage {inst} {
  foreach pattern $::env(SCAN_NO_CHAIN_END) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# STITCH
# Each chain takes a vertical stripe of the flops and runs up its left half
# and down its right half, so that both ends lie near the scan ports on the
# bottom edge.
set band [ord::microns_to_dbu 20]
set start 0
for {set k 0} {$k < $chains} {incr k} {
  set end [expr {($k + 1) * $total / $chains}]
  set stripe [lsort -integer -index 1 [lrange $flops $start [expr {$end - 1}]]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [::scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [::scan_serpentine [lrange $stripe $half end] $band 0]]
  set start $end

  for {set i [expr {[llength $order] - 1}]} {$i > 0 && [::scan_first_stage [lindex $order $i 0]]} {incr i -1} {}
  set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

  # scan_in[k] feeds the first flop
  set in_term [$block findBTerm "scan_in\[$k\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $q connect $previous
    }
  }

  # scan_out[k] leaves its tie and reads the last flop
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  ::scan_remove_unread $old_net
  $out_term connect $previous
  puts "scan: chain $k has [llength $order] flops, from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
}
