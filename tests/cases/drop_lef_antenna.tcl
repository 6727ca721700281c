if {[llength $argv] != 4} {
  puts stderr "usage: tclsh drop_lef_antenna.tcl LEF PIN KEYWORD COPY"
  exit 1
}
lassign $argv source pin keyword target

set channel [open $source]
set text [read $channel]
close $channel

set start [string first "\n  PIN $pin\n" $text]
set end [string first "\n  END $pin\n" $text $start]
if {$start < 0 || $end < 0} {
  puts stderr "drop_lef_antenna: [file tail $source] has no pin $pin"
  exit 1
}
set body [string range $text $start $end]
set count [regsub -all "\n *$keyword \[^\n\]*" $body "" stripped]
if {$count == 0} {
  puts stderr "drop_lef_antenna: pin $pin in [file tail $source] has no $keyword"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $stripped]
close $channel
puts "drop_lef_antenna: [file tail $target] is [file tail $source] without $keyword on pin $pin"
