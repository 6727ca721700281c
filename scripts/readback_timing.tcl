set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set ::tag "$level $corner $::env(READBACK_MODE)"
proc ::result {ok item message} {
  puts [format "readback: %-4s %s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $::tag $item $message]
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The netlist is linked from Liberty alone, as a timing tool reads it. A cell
# that no library holds fails the link instead of becoming an empty box.
foreach library $::env(READBACK_LIBS_$corner) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
if {![link_design $level -no_black_boxes]} {
  ::result 0 netlist "[file tail $::env(READBACK_NETLIST)] does not link"
  exit 1
}
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)
::result 1 netlist "[llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# ANNOTATION
# A driver whose net has no load has no wire to extract. Such drivers are
# listed apart; every other one must have its parasitics in full.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set counts {}
set missing {}
set partial {}
set unloaded {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads == 0 && $section eq "unannotated"} {
      lappend unloaded $name
    } elseif {$section eq "unannotated"} {
      lappend missing $name
    } else {
      lappend partial $name
    }
  } elseif {[string trim $line] ne ""} {
    ::result 0 annotation "line not understood: $line"
  }
}
set listed [expr {[llength $missing] + [llength $partial] + [llength $unloaded]}]
if {[dict size $counts] != 2 || $listed != [tcl::mathop::+ {*}[dict values $counts]]} {
  ::result 0 annotation "the annotation report gave counts $counts and listed $listed drivers"
}
set message "[llength $missing] unannotated, [llength $partial] partly annotated"
foreach name [lrange [concat $missing $partial] 0 4] { append message ", $name" }
append message "; [llength $unloaded] drivers without a load"
if {[llength $unloaded]} { append message " ([join [lrange $unloaded 0 4] {, }][expr {[llength $unloaded] > 5 ? ", ..." : ""}])" }
::result [expr {[llength $missing] + [llength $partial] == 0}] annotation $message

# PORTS AND CLOCKS
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [string map {bidirect inout} [get_property $port direction]]
}
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set channel [open $::env(READBACK_PORTS) w]
dict for {name direction} $ports {
  puts $channel [list $name $direction [expr {$name in $clocks}]]
}
close $channel

# LIBERTY VIEW
# The level's own view is read last, beside the linked netlist, and its cell
# must carry every port in the same direction and each clock port as a clock.
read_liberty $::env(READBACK_LIBERTY)
set pins {}
set clock_pins {}
foreach pin [get_lib_pins -quiet */$level/*] {
  set name [get_property $pin name]
  dict set pins $name [get_property $pin direction]
  if {[get_property $pin is_clock]} { lappend clock_pins $name }
}
set faults {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend faults "$name missing"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend faults "$name is [dict get $pins $name], the netlist's $direction"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} { lappend faults "$name is not in the netlist" }
}
foreach name $clocks {
  if {$name ni $clock_pins} { lappend faults "$name is no clock" }
}
set message "[file tail $::env(READBACK_LIBERTY)]: [dict size $pins] pins for [dict size $ports] ports,\
  clocks [join [lsort $clocks] {, }]"
if {[llength $faults]} {
  append message "; [llength $faults] faults: [join [lrange $faults 0 9] {, }]"
}
::result [expr {[dict size $pins] > 0 && [llength $clocks] > 0 && ![llength $faults]}] liberty $message
puts "readback: end $::tag"
