set level $::env(READBACK_LEVEL)
proc ::result {ok item message} {
  puts [format "readback: %-4s %s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $::level $item $message]
}

# ABSTRACT
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  ::result 0 lef "[file tail $::env(READBACK_LEF)] holds no macro $level"
  exit 1
}
set pins {}
set bare {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  if {![llength [$mterm getMPins]]} { lappend bare [$mterm getName] }
}

# PORTS OF THE NETLIST
# As the timing read-back of the netlist listed them.
set channel [open $::env(READBACK_PORTS)]
set ports {}
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line name direction
  dict set ports $name $direction
}
close $channel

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
foreach name $bare {
  lappend faults "$name has no shape"
}

# ANTENNA FIGURES
# A level that carries them must give on every signal pin the pin's metal and
# the diffusion on its net, on Metal1 the cells' own pin metal, and on every
# input the gate area behind it.
proc ::area_sum {pairs} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 0]}]
  }
  return $sum
}
set antenna_pins 0
if {$::env(READBACK_ANTENNA)} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set missing {}
    if {[::area_sum [$mterm getPartialMetalArea]] <= 0} { lappend missing ANTENNAPARTIALMETALAREA }
    set metal1 0.0
    foreach pair [$mterm getPartialMetalArea] {
      set layer [lindex $pair 1]
      if {$layer ne "NULL" && [$layer getName] eq "Metal1"} { set metal1 [expr {$metal1 + [lindex $pair 0]}] }
    }
    if {$metal1 <= 0} { lappend missing "ANTENNAPARTIALMETALAREA on Metal1" }
    if {[::area_sum [$mterm getDiffArea]] <= 0} { lappend missing ANTENNADIFFAREA }
    if {[$mterm getIoType] eq "INPUT" && (![$mterm hasDefaultAntennaModel]
        || [::area_sum [[$mterm getDefaultAntennaModel] getGateArea]] <= 0)} {
      lappend missing ANTENNAGATEAREA
    }
    if {[llength $missing]} {
      lappend faults "$name has no [join $missing { or }]"
    } else {
      incr antenna_pins
    }
  }
}
set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set message "[file tail $::env(READBACK_LEF)]: $size, [dict size $pins] signal pins for [dict size $ports] ports"
if {$::env(READBACK_ANTENNA)} {
  append message ", $antenna_pins with their antenna figures"
}
if {[llength $faults]} {
  append message "; [llength $faults] faults: [join [lrange $faults 0 9] {, }]"
}
::result [expr {[dict size $ports] > 0 && ![llength $faults]}] lef $message
puts "readback: end $level lef"
