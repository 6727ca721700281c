lassign $argv report kind level memory_outputs
set shapes [lrange $argv 4 end]
if {$kind ni {level flat} || ($kind eq "level" && ![string is digit -strict $memory_outputs])} {
  puts stderr "usage: tclsh grounded_verdict.tcl REPORT level LEVEL MEMORY_OUTPUTS SHAPE_FILE... | REPORT flat"
  exit 1
}

# SECTIONS
# A level's report holds its extraction and both modes' sessions, and the
# flat report the worst paths of each scope. A level's sessions also give the
# worst slew and capacitance against the Liberty limits, and the read data
# nets of its memories, of which there must be exactly MEMORY_OUTPUTS.
set checks {{setup slow} {hold slow} {hold fast}}
set sections {}
foreach mode {func shift} {
  if {$kind eq "level"} {
    lappend sections "$level $mode annotation"
    foreach check $checks { lappend sections "$level $mode $check" "$level $mode $check tns" }
    foreach check {{slew slow} {slew fast} {capacitance slow} {capacitance fast}} { lappend sections "$level $mode $check" }
    lappend sections "$level $mode memory outputs"
  } else {
    foreach check $checks {
      foreach scope {all inside across tns} { lappend sections "$mode $check $scope" }
    }
  }
}
if {$kind eq "level"} {
  foreach shape $shapes { lappend sections "$level extraction $shape" }
  lappend sections "$level extraction nets"
}

set channel [open $report]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# LINES
# Every line must parse and name a section once. A negative slack, a driver
# without parasitics, a path or limit that is not found, a count of memory
# output nets other than the one expected, or an extraction without shapes or
# with fewer nets than the layout routes fails.
set faults {}
set seen {}
foreach line $lines {
  set section ""
  if {[regexp {^grounded: (\S+) extraction (\S+) (\d+) shapes on VSS \(.*\)$} $line -> name file count]} {
    set section "$name extraction $file"
    if {$count == 0} { lappend faults "$file: no shapes" }
  } elseif {[regexp {^grounded: (\S+) extraction (\d+) nets of (\d+) routed signal nets$} $line -> name nets routed]} {
    set section "$name extraction nets"
    if {$nets == 0 || $nets < $routed} { lappend faults "$name: $nets nets extracted of $routed routed" }
  } elseif {[regexp {^grounded: (\S+ \S+) annotation (\d+) drivers without parasitics, \d+ without a load$} $line -> name missing]} {
    set section "$name annotation"
    if {$missing > 0} { lappend faults "$name: $missing drivers without parasitics" }
  } elseif {[regexp {^grounded: (\S+ \S+ (?:slew|capacitance) \S+) (-?[0-9.]+) (ns|fF) at \S+ on \S+ \(value [0-9.]+ \3, limit [0-9.]+ \3\)$} $line -> section slack unit]} {
    if {$slack < 0 || [string match -* $slack]} { lappend faults "$section: $slack $unit" }
  } elseif {[regexp {^grounded: (\S+ \S+) memory outputs (\d+) nets, capacitance \S+ (-?[0-9.]+) fF on \S+ \(value [0-9.]+ fF, limit [0-9.]+ fF\), slew \S+ (-?[0-9.]+) ns on \S+ \(value [0-9.]+ ns, limit [0-9.]+ ns\)$} $line -> name count capacitance slew]} {
    set section "$name memory outputs"
    if {$count != $memory_outputs} { lappend faults "$section: $count nets, $memory_outputs expected" }
    if {$capacitance < 0 || [string match -* $capacitance]} { lappend faults "$section: capacitance $capacitance fF" }
    if {$slew < 0 || [string match -* $slew]} { lappend faults "$section: slew $slew ns" }
  } elseif {[regexp {^grounded: (\S+ \S+) memory outputs none at this level$} $line -> name]} {
    set section "$name memory outputs"
    if {$memory_outputs != 0} { lappend faults "$section: none at this level, $memory_outputs expected" }
  } elseif {[regexp {^(?:grounded: (\S+) |flat: )(\S+ \S+ \S+(?: \S+)?) (-?[0-9.]+) ns(?: \S+ -> \S+)?$} $line -> name check slack]} {
    set section [string trim "$name $check"]
    if {$slack < 0 || [string match -* $slack]} { lappend faults "$section: $slack ns" }
  } elseif {[regexp {^(?:grounded: (\S+) |flat: )(\S+ \S+ \S+(?: \S+)?) none$} $line -> name check]} {
    set section [string trim "$name $check"]
    lappend faults "$section: no path"
  } else {
    lappend faults "line not understood: $line"
    continue
  }
  if {$section ni $sections} { lappend faults "unknown section: $line" }
  dict incr seen $section
}
foreach section $sections {
  if {![dict exists $seen $section]} {
    lappend faults "$section: missing"
  } elseif {[dict get $seen $section] > 1} {
    lappend faults "$section: [dict get $seen $section] lines"
  }
}
foreach fault $faults { puts "grounded: FAIL $fault" }
puts "grounded: [expr {[llength $faults] ? "FAIL" : "PASS"}] [file tail [file dirname $report]]/[file tail $report]"
exit [expr {[llength $faults] ? 1 : 0}]
