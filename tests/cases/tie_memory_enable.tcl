if {[llength $argv] != 3} {
  puts stderr "usage: tclsh tie_memory_enable.tcl NETLIST COPY MACRO"
  exit 1
}
lassign $argv source target macro

set channel [open $source]
set text [read $channel]
close $channel

# FIRST INSTANCE OF THE MACRO
if {![regexp -indices "\\n\\s*$macro\\s+(\\\\\\S+|\\w+)\\s*\\((\[^;\]*)\\);" $text -> name pins]} {
  puts stderr "tie_memory_enable: no instance of $macro"
  exit 1
}
set pin_text [string range $text {*}$pins]
set tied [regsub {\.A_MEN\(\s*[^()]*?\s*\)} $pin_text ".A_MEN(1'b1)"]
if {$tied eq $pin_text} {
  puts stderr "tie_memory_enable: no A_MEN pin on [string range $text {*}$name]"
  exit 1
}
set text [string replace $text {*}$pins $tied]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "tie_memory_enable: A_MEN of [string range $text {*}$name] ($macro) tied high"
