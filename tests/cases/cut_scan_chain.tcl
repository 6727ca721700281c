if {[llength $argv] != 3} {
  puts stderr "usage: tclsh cut_scan_chain.tcl tie|bypass NETLIST COPY"
  exit 1
}
lassign $argv fault source target
set skip 100

set channel [open $source]
set text [read $channel]
close $channel

set pins [regexp -all -indices -inline {\.SCD\(\s*[^()]*?\s*\)} $text]
if {[llength $pins] <= $skip} {
  puts stderr "cut_scan_chain: $source has [llength $pins] scan data pins"
  exit 1
}

if {$fault eq "tie"} {
  lassign [lindex $pins $skip] first last
  set text [string replace $text $first $last ".SCD(1'b0)"]
  puts "cut_scan_chain: scan data pin [expr {$skip + 1}] of [llength $pins] tied low"
} elseif {$fault eq "bypass"} {
  # SCAN FLOPS BY DATA NET
  set flops {}
  foreach {match cell name pins_text} [regexp -all -inline {\n\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    regexp {\.SCD\(\s*([^()]*?)\s*\)} $pins_text -> data
    regexp {\.Q\(\s*([^()]*?)\s*\)} $pins_text -> output
    lappend flops [list $name $data $output]
  }
  set next_of {}
  foreach flop $flops { dict set next_of [lindex $flop 1] $flop }

  # The first flop from the chosen one on whose output the next flop's scan
  # data pin sits directly.
  foreach flop [lrange $flops $skip end] {
    lassign $flop name data output
    if {[dict exists $next_of $output]} break
  }
  set next [dict get $next_of $output]
  set pattern "([string map {\\ \\\\ . \\. \[ \\\[ \] \\\] $ \\$} [lindex $next 0]]\\s*\\(\[^;\]*?\\.SCD\\()\\s*[string map {\\ \\\\ . \\. \[ \\\[ \] \\\] $ \\$} $output]\\s*\\)"
  if {![regsub $pattern $text "\\1$data )" text]} {
    puts stderr "cut_scan_chain: no scan data pin of [lindex $next 0] found"
    exit 1
  }
  puts "cut_scan_chain: [lindex $next 0] reads $data, so $name leaves its chain"
} else {
  puts stderr "cut_scan_chain: unknown fault $fault"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
