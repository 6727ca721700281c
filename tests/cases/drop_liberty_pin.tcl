if {[llength $argv] != 3} {
  puts stderr "usage: tclsh drop_liberty_pin.tcl LIBERTY PIN COPY"
  exit 1
}
lassign $argv source pin target

set channel [open $source]
set text [read $channel]
close $channel

# The pin's group runs from its header line to the brace that closes it.
set header [regexp -all -inline -indices -line "^\[ \t\]*pin\\(\"?[string map {[ \\[ ] \\]} $pin]\"?\\) *\\{" $text]
if {[llength $header] != 1} {
  puts stderr "drop_liberty_pin: [file tail $source] has [llength $header] groups of pin $pin"
  exit 1
}
lassign [lindex $header 0] start open
set depth 0
for {set end $open} {$end < [string length $text]} {incr end} {
  switch -- [string index $text $end] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
if {$depth != 0} {
  puts stderr "drop_liberty_pin: the group of pin $pin in [file tail $source] does not close"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [string replace $text $start [expr {$end + 1}]]
close $channel
puts "drop_liberty_pin: [file tail $target] is [file tail $source] without pin $pin"
