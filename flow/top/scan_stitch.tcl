# The pins are fixed, so the flow skips its first global placement. Run a
# quick one here to give the flops places for stitching.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(PROJECT_DIR)/flow/common/spares.tcl

set block [ord::get_db_block]

# Removes a net that nothing reads, with the cells that drive only it, back
# to the tie. Synthesis buffers the tied scan outputs, and a buffer left on
# the old net keeps the port's name, so the written netlist would drive the
# port twice.
proc ::remove_unread {net} {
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
    ::remove_unread $input
  }
}

set band [ord::microns_to_dbu 20]

# CLOCK OF EACH FLOP
# Follows the clock pin back through clock gates, buffers and inverters to
# the clock port. Chains stay within one domain.
proc ::clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

set domains [dict create clk_core $::env(SCAN_CORE_CHAINS) clk_link $::env(SCAN_LINK_CHAINS)]
set flops [dict create clk_core {} clk_link {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [::clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 40 "scan flop [$inst getName] has no clock from clk_core or clk_link"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Orders flops in bands of rows, alternately left to right and back.
proc ::serpentine {flops band upward} {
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
proc ::first_stage {inst} {
  foreach pattern $::env(SCAN_NO_CHAIN_END) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# STITCH
# Each chain of a domain takes a vertical stripe of its flops and runs up its
# left half and down its right half, so that both ends lie near the scan
# ports on the bottom edge.
dict for {clock chains} $domains {
  set domain_flops [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $domain_flops]
  set start 0
  set index 0
  foreach chain $chains {
    incr index
    set end [expr {$index * $total / [llength $chains]}]
    set stripe [lsort -integer -index 1 [lrange $domain_flops $start [expr {$end - 1}]]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [::serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
      [::serpentine [lrange $stripe $half end] $band 0]]
    set start $end

    for {set i [expr {[llength $order] - 1}]} {$i > 0 && [::first_stage [lindex $order $i 0]]} {incr i -1} {}
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

    # scan_in feeds the first flop
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_term connect $previous
    }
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

    # scan_out leaves its tie and reads the last flop
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    ::remove_unread $old_net
    $out_term connect $previous
    utl::info FLW 41 "scan chain $chain ($clock) has [llength $order] flops,\
      from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
  }
}
source $::env(PROJECT_DIR)/flow/common/spare_scan_hold.tcl
