# Sign-off writes its netlist again from the DEF that it reads, keeping the
# antenna diodes, which the flow's netlist leaves out. Apart from these the
# two must hold the same ports, instances and connections. Each statement
# is taken as a whole, and an instance as its cell and its pins by name.
proc ::statements {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all -line {//.*$} $text "" text
  set ports {}
  set instances {}
  set other {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq "" || $statement eq "endmodule"} continue
    if {[regexp {^(input|output|inout) } $statement]} {
      lappend ports $statement
    } elseif {[regexp {^(wire|module) } $statement]} {
      continue
    } elseif {[regexp {^(\S+) (\\\S+ |\S+ ?)\((.*)\)$} $statement -> cell name body]} {
      set pins {}
      foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
      }
      dict set instances [string trim $name] [list $cell [lsort -stride 2 -index 0 $pins]]
    } else {
      lappend other $statement
    }
  }
  return [list [lsort $ports] $instances [lsort $other]]
}

lassign $argv signoff_path flow_path diode
lassign [::statements $signoff_path] signoff_ports signoff_instances signoff_other
lassign [::statements $flow_path] flow_ports flow_instances flow_other

set faults {}
if {$signoff_ports ne $flow_ports} { lappend faults "the port declarations differ" }
if {$signoff_other ne $flow_other} { lappend faults "the assignments differ" }
set diodes 0
dict for {name instance} $signoff_instances {
  if {[dict exists $flow_instances $name]} {
    if {[dict get $flow_instances $name] ne $instance} { lappend faults "$name differs" }
  } elseif {[string match $diode [lindex $instance 0]]} {
    incr diodes
  } else {
    lappend faults "$name is only in [file tail $signoff_path]"
  }
}
dict for {name instance} $flow_instances {
  if {![dict exists $signoff_instances $name]} { lappend faults "$name is only in [file tail $flow_path]" }
}

foreach fault [lrange $faults 0 19] { puts "netlist: $fault" }
puts "netlist: [file tail $signoff_path] and [file tail $flow_path]\
  [expr {[llength $faults] ? "differ in [llength $faults] places" : "agree"}]:\
  [dict size $flow_instances] instances, [llength $flow_ports] port declarations, $diodes diodes only in [file tail $signoff_path]"
exit [expr {[llength $faults] ? 1 : 0}]
