if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scale_spef.tcl SPEF FACTOR COPY"
  exit 1
}
lassign $argv source factor target

set channel [open $source]
set text [read $channel]
close $channel

# Every capacitance of the file is counted in its *C_UNIT, so one line
# scales them all.
if {[regexp -all -line {^\*C_UNIT } $text] != 1 || ![regexp -line {^\*C_UNIT ([0-9.]+) PF$} $text line unit]} {
  puts stderr "scale_spef: [file tail $source] has no single *C_UNIT line in PF"
  exit 1
}
set scaled [format "*C_UNIT %g PF" [expr {$unit * $factor}]]
regsub -line {^\*C_UNIT .*$} $text $scaled text

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "scale_spef: [file tail $target] has $scaled in place of $line"
