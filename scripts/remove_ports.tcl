if {[llength $argv] < 2} {
  puts stderr "usage: tclsh remove_ports.tcl NETLIST COPY PORT..."
  exit 1
}
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# PORT LIST
set header_end [string first ");" $text]
if {$header_end < 0} {
  puts stderr "remove_ports: no module header in $source"
  exit 1
}
set header [string range $text 0 $header_end]
set open [string first "(" $header]
set names [split [string range $header [expr {$open + 1}] end-1] ","]
set kept {}
set removed {}
foreach name $names {
  if {[string trim $name] in $ports} {
    lappend removed [string trim $name]
  } else {
    lappend kept $name
  }
}
if {[llength $removed] != [llength $ports]} {
  puts stderr "remove_ports: $source lacks some of $ports"
  exit 1
}
set text "[string range $header 0 $open][string trimleft [join $kept ,]]);[string range $text [expr {$header_end + 2}] end]"

# DECLARATIONS
foreach port $ports {
  set count [regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?\\\\?[string map {[ \\[ ] \\]} $port]\\s*;)" $text {\1wire\2} text]
  if {$count != 1} {
    puts stderr "remove_ports: no single output declaration of $port"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "remove_ports: [join $ports {, }] removed from [file tail $target]"
