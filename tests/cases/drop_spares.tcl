# Writes a copy of a level's spare report, final DEF and netlist with spares
# taken out. Fault "group": the group nearest (100, 1900) um is taken out of
# all three, as if the lattice had a hole where the partition's merge sits.
# Fault "cell": one spare inverter is taken out of the netlist alone.
lassign $argv fault report_file def_file netlist_file folder

proc ::read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}
proc ::write_lines {path lines} {
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

set report [::read_lines $report_file]
set best 1e18
set dropped {}
foreach line $report {
  if {![regexp {^spares: cell (\S+)\s+\S+\s+group\s+(\d+) .* at\s+([0-9.]+)\s+([0-9.]+)$} $line - name group x y]} continue
  set distance [expr {hypot($x - 100.0, $y - 1900.0)}]
  if {$distance < $best} { set best $distance; set chosen $group }
}
switch -- $fault {
  group {
    foreach line $report {
      if {[regexp "^spares: cell (spare_${chosen}_\\S+)" $line - name]} { lappend dropped $name }
    }
  }
  cell { set dropped [list spare_${chosen}_inv_b] }
  default {
    puts stderr "drop_spares: no fault $fault"
    exit 1
  }
}
if {![llength $dropped]} {
  puts stderr "drop_spares: no spare found in $report_file"
  exit 1
}

file mkdir $folder
set kept_report {}
set kept_def {}
foreach line $report {
  if {$fault eq "group" && [regexp {^spares: cell (\S+)} $line - name] && $name in $dropped} continue
  lappend kept_report $line
}
foreach line [::read_lines $def_file] {
  if {$fault eq "group" && [regexp {^\s*-\s+(\S+)\s} $line - name] && $name in $dropped} continue
  lappend kept_def $line
}

# An instance in the netlist runs from its cell's name to the closing ");".
set kept_netlist {}
set skipping 0
foreach line [::read_lines $netlist_file] {
  if {!$skipping && [regexp {^\s*\w+\s+(\S+)\s+\(} $line - name] && $name in $dropped} { set skipping 1 }
  if {!$skipping} { lappend kept_netlist $line }
  if {$skipping && [regexp {\);\s*$} $line]} { set skipping 0 }
}

::write_lines $folder/spares.rpt $kept_report
::write_lines $folder/[file tail $def_file] $kept_def
::write_lines $folder/[file tail $netlist_file] $kept_netlist
puts "drop_spares: $fault, [llength $dropped] spares of group $chosen taken out: [lrange $dropped 0 2]"
