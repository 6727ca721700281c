# DESIGN
# CHECK_DEF names a DEF to check in place of the flow's placed database.
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(CHECK_DEF)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $::env(CHECK_DEF)
  read_sdc $::env(RESULTS_DIR)/3_place.sdc
} else {
  load_design 3_place.odb 3_place.sdc
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set failures 0

proc ::fail {message} {
  upvar #0 failures failures
  incr failures
  puts "check: FAIL $message"
}
proc ::pass {message} { puts "check: ok   $message" }
proc ::um {dbu} { format %.2f [ord::dbu_to_microns $dbu] }

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}

# UTILIZATION
# Placed cell area over the core less the macros and their halos, clipped to
# the core. The specification's 48% holds for the final layout; the clock
# tree and the repairs after it add about 2 points (45.7% placed against
# 47.7% final in the partition's first sign-off), so placement is held to
# 46%, within 2 points either way.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set keep_out_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_out_boxes [list \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
}
set keep_out_area 0.0
set index 0
foreach box $keep_out_boxes {
  lassign $box x1 y1 x2 y2
  set keep_out_area [expr {$keep_out_area + double($x2 - $x1) * ($y2 - $y1)}]
  foreach other [lrange $keep_out_boxes [incr index] end] {
    lassign $other u1 v1 u2 v2
    set dx [expr {min($x2, $u2) - max($x1, $u1)}]
    set dy [expr {min($y2, $v2) - max($y1, $v1)}]
    if {$dx > 0 && $dy > 0} { set keep_out_area [expr {$keep_out_area - double($dx) * $dy}] }
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $keep_out_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set target 46.0
set tolerance 2.0
set figures [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2), target %.0f +- %.0f" $utilization \
  [expr {$cell_area / pow([ord::microns_to_dbu 1], 2)}] [expr {$free_area / pow([ord::microns_to_dbu 1], 2)}] \
  $target $tolerance]
if {abs($utilization - $target) > $tolerance} { ::fail $figures } else { ::pass $figures }

# KEEP-OUTS
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep $keep_out_boxes {
    lassign $keep x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {$intruders < 5} { puts "check: [$inst getName] lies in a macro halo" }
      incr intruders
      break
    }
  }
}
if {$intruders} { ::fail "keep-outs: $intruders cells inside macro halos of $::env(MACRO_HALO) um" } else {
  ::pass "keep-outs: no cell inside the $::env(MACRO_HALO) um halos of [llength $macros] macros"
}

# MACROS
# Each macro lies inside the core on the manufacturing grid, fixed, against
# the left edge and clear of the others. The histogram macros come in facing
# pairs: the upper one unmirrored with its pins down, the lower one mirrored
# with its pins up, a channel of at least two halos between them.
set grid [[ord::get_db_tech] getManufacturingGrid]
set histogram {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ::fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { ::fail "macro $name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { ::fail "macro $name is not fixed" }
  if {[$box xMin] != [$core xMin]} { ::fail "macro $name does not stand against the left edge" }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMax] > [$o xMin] && [$box xMin] < [$o xMax] && [$box yMax] > [$o yMin] && [$box yMin] < [$o yMax]} {
      ::fail "macro $name overlaps [$other getName]"
    }
  }
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend histogram [list $inst [$box yMin]]
  } elseif {[$inst getOrient] ne "R0"} {
    ::fail "macro $name should keep its pins down (R0), not [$inst getOrient]"
  }
}
set histogram [lsort -integer -index 1 $histogram]
if {[llength $histogram] != 4} {
  ::fail "expected four histogram macros, found [llength $histogram]"
} else {
  foreach {lower upper} $histogram {
    set lower [lindex $lower 0]
    set upper [lindex $upper 0]
    set channel [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    set pair "[$lower getName] / [$upper getName]"
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      ::fail "bank $pair is [$lower getOrient] / [$upper getOrient], not MX below R0"
    } elseif {$channel < 2 * $halo} {
      ::fail "bank $pair has a channel of [::um $channel] um"
    } else {
      ::pass "bank $pair faces across a channel of [::um $channel] um"
    }
  }
}

# PINS
# Top edge: hit and frame ports. Bottom edge: all others. Vertical layers only.
set pin_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [expr {[string match hit_* $name] || [string match frame_* $name] ? "top" : "bottom"}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { ::fail "pin $name is not placed"; incr pin_faults; continue }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_top [expr {[$box yMax] == [$die yMax]}]
      set on_bottom [expr {[$box yMin] == [$die yMin]}]
      if {$layer ni {Metal2 Metal4}} { ::fail "pin $name is on $layer"; incr pin_faults }
      if {($side eq "top" && !$on_top) || ($side eq "bottom" && !$on_bottom)} {
        ::fail "pin $name is not on the $side edge (at [::um [$box xMin]] [::um [$box yMin]])"
        incr pin_faults
      }
    }
  }
}
if {!$pin_faults} { ::pass "pins: [llength [$block getBTerms]] ports on the top and bottom edges, Metal2 or Metal4" }

# SCAN CHAINS
# Each chain is traced from scan_in[k] through the scan flops to scan_out[k].
# Every scan flop is on exactly one chain, and no chain ends on a
# synchronizer's first stage.
set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
# The next scan data pin or scan output seen from a net, through the buffers
# and inverter pairs that placement put on the chain.
proc ::chain_next {net out_term} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName],$inverted]} continue
    dict set seen [$net getName],$inverted 1
    if {!$inverted} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
      }
      foreach bterm [$net getBTerms] {
        if {$bterm eq $out_term} { return $bterm }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {[string match *buf* $master]} {
        set flip 0
      } elseif {[string match *inv* $master]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return ""
}

for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set last ""
  set reaches_out 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next [::chain_next $net $out_term]
    if {$next eq ""} break
    if {$next eq $out_term} { set reaches_out 1; break }
    set inst [$next getInst]
    set last [$inst getName]
    dict incr scan_flops $last
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {!$length} {
    ::fail "chain $k: scan_in\[$k\] reaches no scan flop"
  } elseif {!$reaches_out} {
    ::fail "chain $k: $length flops, but the last one does not reach scan_out\[$k\]"
  } else {
    set first_stage 0
    foreach pattern $::env(SCAN_NO_CHAIN_END) { if {[string match $pattern $last]} { set first_stage 1 } }
    if {$first_stage} { ::fail "chain $k ends on $last" } else { ::pass "chain $k: $length flops, ends on $last" }
  }
}
set missing 0
set twice 0
dict for {name count} $scan_flops {
  if {$count == 0} { incr missing }
  if {$count > 1} { incr twice }
}
if {$missing || $twice} {
  ::fail "scan: $missing of [dict size $scan_flops] flops on no chain, $twice on more than one"
} else {
  ::pass "scan: all [dict size $scan_flops] flops on the chains"
}
set open_enables 0
foreach inst $cells {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} { incr open_enables }
}
if {$open_enables} { ::fail "scan: $open_enables flops with an open scan enable" }

# ROUTING LAYERS
if {$::env(MAX_ROUTING_LAYER) ne "Metal5" || $::env(MIN_ROUTING_LAYER) ne "Metal2"} {
  ::fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to Metal5"
} else {
  ::pass "routing layers Metal2 to Metal5"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} { incr high_wires; break }
  }
}
if {$high_wires} { ::fail "$high_wires signal nets above Metal5" }

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 5} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      incr open_supplies
    }
  }
}
if {$open_supplies} { ::fail "supplies: $open_supplies supply pins unconnected" } else { ::pass "supplies: every supply pin connected" }

# CONSTRAINTS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set lines [lsearch -all -inline -not -exact [split [string trim $unconstrained] "\n"] ""]
if {[llength $lines]} {
  ::fail "constraints: [llength $lines] lines from check_setup"
  puts [join [lrange $lines 0 10] "\n"]
} else {
  ::pass "constraints: no unconstrained endpoint"
}

# A constraint that matches nothing leaves a warning in the flow's logs. The
# source SDC is read only when the netlist is loaded, and later stages read
# the flow's own copy, in which such a constraint is gone, so that log must
# exist and show the read.
set unmatched 0
set logs [glob -nocomplain $::env(LOG_DIR)/*.log]
set load_log $::env(LOG_DIR)/1_synth.log
if {$load_log ni $logs} {
  ::fail "constraints: [file tail $load_log] is missing, so unmatched constraints cannot be counted"
}
foreach log $logs {
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {$log eq $load_log && ![regexp -line {^read_sdc .*1_2_yosys\.sdc$} $text]} {
    ::fail "constraints: [file tail $log] does not show the constraints being read"
  }
  foreach line [split $text "\n"] {
    if {[regexp {STA-036[0-9]|STA-047[0-9]} $line]} {
      if {$unmatched < 5} { puts "check: [file tail $log]: $line" }
      incr unmatched
    }
  }
}
if {$unmatched} { ::fail "constraints: $unmatched constraints match nothing" } else {
  ::pass "constraints: every constraint matches"
}

puts "check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
