set sections {utilization padding clock-layers clock-spacing reserved-tracks}
set report [lindex $argv 0]
set channel [open $report]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# LINES
# Every line must parse. A missing or repeated section, a failed one or a
# verdict that disagrees with them fails the report.
set faults {}
set seen {}
set verdict ""
foreach line $lines {
  if {$verdict ne ""} {
    lappend faults "line after the verdict: $line"
  } elseif {[regexp {^layout: checking \S+$} $line]} {
  } elseif {[regexp {^layout: - \S.*$} $line]} {
  } elseif {[regexp {^layout: (ok  |FAIL) ([a-z-]+): \S.*$} $line -> result section]} {
    if {$section ni $sections} { lappend faults "unknown section $section" }
    dict incr seen $section
    if {$result ne "ok  "} { lappend faults "section $section failed" }
  } elseif {[regexp {^layout: (PASS|FAIL)$} $line -> verdict]} {
  } else {
    lappend faults "line not understood: $line"
  }
}
foreach section $sections {
  if {![dict exists $seen $section]} {
    lappend faults "section $section is missing"
  } elseif {[dict get $seen $section] > 1} {
    lappend faults "section $section appears [dict get $seen $section] times"
  }
}
if {$verdict eq ""} {
  lappend faults "no verdict"
} elseif {($verdict eq "PASS") != ([llength $faults] == 0)} {
  lappend faults "verdict $verdict disagrees with the sections"
}
foreach fault $faults { puts "verdict: $fault" }
puts "verdict: [expr {[llength $faults] ? "FAIL" : "PASS"}] [file tail $report]"
exit [expr {[llength $faults] ? 1 : 0}]
