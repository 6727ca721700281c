proc read_file {path} {
  if {![file readable $path]} {
    puts stderr "chains: $path is missing"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Partition lines read "scan: chain 2 has 830 flops", top lines
# "scan chain 19 (clk_link) has 334 flops".
proc chain_lengths {log} {
  set lengths {}
  foreach {- chain length} [regexp -all -inline -line {scan:? chain (\d+) (?:\(\w+\) )?has (\d+) flops} [read_file $log]] {
    dict set lengths $chain $length
  }
  if {![dict size $lengths]} {
    puts stderr "chains: no chain reported in $log"
    exit 1
  }
  return $lengths
}

proc scan_flops {netlist} {
  llength [regexp -all -inline -line {^\s*sg13g2_sdf\w+\s} [read_file $netlist]]
}

# The lengths must add up to the netlist's scan flops, so that no flop is
# left off a chain.
proc hold_to_netlist {lengths netlist} {
  set total [tcl::mathop::+ {*}[dict values $lengths]]
  set flops [scan_flops $netlist]
  if {$total != $flops} {
    puts stderr "chains: chains of [file tail $netlist] hold $total flops, the netlist $flops"
    exit 1
  }
  puts "chains: [dict size $lengths] chains of [file tail $netlist] hold all $flops scan flops"
}

if {[llength $argv] ni {3 5}} {
  puts stderr "usage: tclsh chain_lengths.tcl ARGS PARTITION_LOG PARTITION_NETLIST \[TOP_LOG TOP_NETLIST\]"
  exit 1
}
lassign $argv args_file partition_log partition_netlist top_log top_netlist

set partition [chain_lengths $partition_log]
hold_to_netlist $partition $partition_netlist
set plusargs {}
if {$top_log eq ""} {
  dict for {chain length} $partition { lappend plusargs "+length$chain=$length" }
} else {
  # CHAINS OF THE TOP
  # Chains 0 to 15 are those of the four partitions in order, 16 and up the
  # top's own.
  set top [chain_lengths $top_log]
  hold_to_netlist $top $top_netlist
  set partition_chains [dict size $partition]
  for {set chain 0} {$chain < 4 * $partition_chains} {incr chain} {
    lappend plusargs "+length$chain=[dict get $partition [expr {$chain % $partition_chains}]]"
  }
  dict for {chain length} $top {
    if {$chain < 4 * $partition_chains} {
      puts stderr "chains: top chain $chain overlaps the partitions' chains"
      exit 1
    }
    lappend plusargs "+length$chain=$length"
  }
}

set channel [open $args_file w]
puts $channel [join $plusargs "\n"]
close $channel
