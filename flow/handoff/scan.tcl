set level $::env(SCAN_LEVEL)
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach library $::env(SCAN_LIBS) {
  read_liberty $library
}
read_verilog $::env(SCAN_NETLIST)
link_design $level
set block [ord::get_db_block]

# SENSE OF A CELL
# 0 for a buffer, 1 for an inverter, empty for any other cell, from the
# function of its one output in Liberty.
proc ::sense {master} {
  if {[info exists ::senses($master)]} { return $::senses($master) }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
  }
  set sense ""
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set pin [get_lib_pins -quiet [$master getName]/[lindex $outputs 0]]
    set function [expr {$pin eq "" ? "" : [string map {( "" ) "" " " ""} [get_property $pin function]]}]
    set input [lindex $inputs 0]
    if {$function eq $input} { set sense 0 }
    if {$function in [list "!$input" "$input'"]} { set sense 1 }
  }
  set ::senses($master) $sense
  return $sense
}

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# NEXT LINK OF A CHAIN
# Follows a net through buffers and inverters to the scan inputs, partition
# scan inputs and scan outputs that it reaches. Functional loads are passed
# over. Gives {kind object inverted}.
proc ::scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[$master isBlock]} {
        if {[string match {scan_in\[*\]} $pin]} { lappend found [list block [list $inst $pin] $inverted] }
      } elseif {[::sense $master] ne ""} {
        lappend queue [list [::output_net $inst] [expr {$inverted ^ [::sense $master]}]]
      }
    }
  }
  return $found
}

# CLOCK OF A PIN
# Back through buffers, inverters and clock gates to the clock port.
proc ::clock_port {iterm} {
  set net [$iterm getNet]
  set trail {}
  set port ""
  while {$net ne "NULL" && [llength $trail] < 64} {
    if {[info exists ::clock_of([$net getName])]} {
      set port $::clock_of([$net getName])
      break
    }
    lappend trail [$net getName]
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} break
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[::sense [$inst getMaster]] ne ""} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { set next [$input getNet] }
        }
      } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  foreach name $trail { set ::clock_of($name) $port }
  return $port
}

# CHAINS OF THE PARTITION
# At the top, a chain that enters a partition takes in that partition's
# chain from its own description.
set partition_chains {}
if {[info exists ::env(SCAN_PARTITION_STIL)]} {
  set channel [open $::env(SCAN_PARTITION_STIL)]
  set text [read $channel]
  close $channel
  foreach {- body} [regexp -all -inline {ScanChain "[^"]*" \{([^\}]*)\n  \}} $text] {
    regexp {ScanIn "([^"]*)";} $body -> scan_in
    regexp {ScanOut "([^"]*)";} $body -> scan_out
    regexp {ScanMasterClock "([^"]*)";} $body -> clock
    regexp {ScanCells((?:\s+"[^"]*")+)\s*;} $body -> cells
    set cells [regexp -all -inline {[^"\s]+} $cells]
    dict set partition_chains $scan_in [list $scan_out $clock $cells]
  }
  if {![dict size $partition_chains]} {
    utl::error FLW 50 "[file tail $::env(SCAN_PARTITION_STIL)] describes no chain"
  }
}

# TRACE
# The layout tool escapes brackets within instance names. The description
# gives the names as the netlist does.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set chains {}
set placed {}
foreach scan_in $inputs {
  set net [[$block findBTerm $scan_in] getNet]
  set cells {}
  set clocks {}
  set scan_out ""
  while {$scan_out eq ""} {
    set loads [::scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads { lindex $load 0 }]
      utl::error FLW 51 "the chain from $scan_in reaches [llength $loads] scan inputs ($names) after [llength $cells] flops"
    }
    lassign [lindex $loads 0] kind object inverted
    if {$inverted} {
      utl::error FLW 52 "the chain from $scan_in inverts after [llength $cells] flops, which the description cannot show"
    }
    if {$kind eq "port"} {
      set scan_out $object
    } elseif {$kind eq "flop"} {
      set name [string map {\\ ""} [$object getName]]
      if {[dict exists $placed $name]} {
        utl::error FLW 53 "$name lies on the chains from [dict get $placed $name] and $scan_in"
      }
      dict set placed $name $scan_in
      lappend cells $name
      lappend clocks [::clock_port [$object findITerm CLK]]
      set net [[$object findITerm Q] getNet]
    } else {
      lassign $object inst pin
      if {![dict exists $partition_chains $pin]} {
        utl::error FLW 54 "[$inst getName]/$pin starts no chain of the partition's description"
      }
      lassign [dict get $partition_chains $pin] inner_out inner_clock inner_cells
      foreach cell $inner_cells { lappend cells "[$inst getName]/$cell" }
      lappend clocks [::clock_port [$inst findITerm $inner_clock]]
      set net [[$inst findITerm $inner_out] getNet]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    utl::error FLW 55 "the chain from $scan_in is clocked by {$clocks}"
  }
  lappend chains [list $scan_in $scan_out $clocks $cells]
  puts "scan: $scan_in to $scan_out, $clocks, [llength $cells] flops"
}

# Every scan flop of this level lies on exactly one chain.
if {[dict size $placed] != $scan_flops} {
  utl::error FLW 56 "the chains hold [dict size $placed] of the netlist's $scan_flops scan flops"
}
puts "scan: [llength $chains] chains hold all $scan_flops scan flops of $level"

# DESCRIPTION
# STIL scan structures. Cells are named by instance path, with / between
# levels of hierarchy.
set lines {}
lappend lines "STIL 1.0;" "" "Header \{" "  Title \"$level scan chains\";"
lappend lines "  Ann \{* Traced from [file tail $::env(SCAN_NETLIST)] through the scan flops' SCD and Q pins. *\}"
lappend lines "  Ann \{* test_mode and scan_en are held at 1 while the chains shift. *\}" "\}" ""
lappend lines "Signals \{"
foreach signal [lsort -unique [concat [lmap chain $chains { lindex $chain 2 }] scan_en test_mode]] {
  lappend lines "  \"$signal\" In;"
}
foreach chain $chains {
  lappend lines "  \"[lindex $chain 0]\" In;"
}
foreach chain $chains {
  lappend lines "  \"[lindex $chain 1]\" Out;"
}
lappend lines "\}" "" "ScanStructures \{"
foreach chain $chains {
  lassign $chain scan_in scan_out clock cells
  regexp {\[(\d+)\]} $scan_in -> index
  lappend lines "  ScanChain \"chain$index\" \{"
  lappend lines "    ScanLength [llength $cells];" "    ScanIn \"$scan_in\";" "    ScanOut \"$scan_out\";"
  lappend lines "    ScanEnable \"scan_en\";" "    ScanMasterClock \"$clock\";"
  lappend lines "    ScanCells"
  foreach cell $cells {
    lappend lines "      \"$cell\""
  }
  lappend lines "    ;" "  \}"
}
lappend lines "\}"
set channel [open $::env(SCAN_STIL) w]
puts $channel [join $lines \n]
close $channel
