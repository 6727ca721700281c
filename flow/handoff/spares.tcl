# Arguments: the level, the spare report of its placement, its final DEF and
# the list to write.
lassign $argv level report_file def_file list_file

proc ::read_text {path} {
  if {![file readable $path]} {
    puts stderr "spares: $path is missing"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# A group in a channel has no flop, so its clock field reads none.
set spares {}
foreach line [split [::read_text $report_file] \n] {
  if {![string match "spares: cell *" $line]} continue
  if {![regexp {^spares: cell (\S+)\s+(\S+)\s+group\s+(\d+) (.+?)\s+(\S+)\s+at\s+[0-9.]+\s+[0-9.]+$} \
      $line - name master group region clock]} {
    puts stderr "spares: unparsed line in [file tail $report_file]: $line"
    exit 1
  }
  dict set spares $name [list $master $group $region $clock]
}
if {![dict size $spares]} {
  puts stderr "spares: $report_file lists no spare"
  exit 1
}

set def [::read_text $def_file]
regexp {UNITS DISTANCE MICRONS (\d+)} $def - dbu
set placed {}
foreach {- name master x y orient} [regexp -all -inline -line \
    {^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)} $def] {
  dict set placed $name [list $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}

set lines [list "# Spare cells of $level: instance, cell, lower left corner (um), orientation, group, region, clock (none in a group without a flop)"]
dict for {name spare} $spares {
  lassign $spare master group region clock
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne $master} {
    puts stderr "spares: $name ($master) is not in [file tail $def_file]"
    exit 1
  }
  lassign [dict get $placed $name] - x y orient
  lappend lines [format "%-20s %-18s %9.2f %9.2f %-2s %4d  %-19s %s" $name $master $x $y $orient $group $region $clock]
}
set channel [open $list_file w]
puts $channel [join $lines \n]
close $channel
puts "spares: [dict size $spares] spares of $level listed in [file tail $list_file]"
