if {[llength $argv] != 3} {
  puts stderr "usage: tclsh cut_reset.tcl NETLIST COPY PORT"
  exit 1
}
lassign $argv source target port

set channel [open $source]
set text [read $channel]
close $channel

# INSTANCES BY OUTPUT NET
set drivers {}
foreach {match cell name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  if {$cell eq "module"} continue
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    if {$pin in {X Y Q Q_N GCLK}} { dict set drivers $net [list $cell $name $pins] }
  }
}

# BACK THROUGH BUFFERS
set net $port
for {set depth 0} {$depth < 20} {incr depth} {
  if {![dict exists $drivers $net]} {
    puts stderr "cut_reset: nothing drives $net"
    exit 1
  }
  lassign [dict get $drivers $net] cell name pins
  if {[regexp {\.RESET_B\(} $pins]} break
  if {![regexp {buf|dlygate} $cell] || ![regexp {\.A\(\s*([^()]*?)\s*\)} $pins -> net]} {
    puts stderr "cut_reset: $port comes from $cell $name, not a flop with a reset"
    exit 1
  }
}

set cut [regsub {\.RESET_B\([^()]*\)} $pins ".RESET_B(1'b1)"]
set first [string first $pins $text]
set text [string replace $text $first [expr {$first + [string length $pins] - 1}] $cut]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "cut_reset: reset of $name ($cell), which drives $port, tied inactive"
