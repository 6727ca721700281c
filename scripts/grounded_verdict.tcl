lassign $argv report kind level
set shapes [lrange $argv 3 end]
if {$kind ni {level flat}} {
  puts stderr "usage: tclsh grounded_verdict.tcl REPORT level LEVEL SHAPE_FILE... | REPORT flat"
  exit 1
}

# SECTIONS
# A level's report holds its extraction and both modes' sessions, and the
# flat report the worst paths of each scope.
set checks {{setup slow} {hold slow} {hold fast}}
set sections {}
foreach mode {func shift} {
  if {$kind eq "level"} {
    lappend sections "$level $mode annotation"
    foreach check $checks { lappend sections "$level $mode $check" "$level $mode $check tns" }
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
# without parasitics, a path that is not found, or an extraction without
# shapes or with fewer nets than the layout routes fails.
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
