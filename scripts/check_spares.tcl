# Arguments: the spare report of the placement, the final DEF, the final
# netlist and the standard-cell LEF.
lassign $argv report_file def_file netlist_file lef_file

proc ::read_text {path} {
  if {![file readable $path]} {
    puts "spares: FAIL input: $path is missing"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set failed 0
proc ::result {ok item text} {
  puts [format "spares: %-4s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} { set ::failed 1 }
}

# PLACEMENT REPORT
# Every line must be read, so that a report in another form fails.
set regions {}
set spares {}
set reach ""
foreach line [split [string trim [::read_text $report_file]] \n] {
  if {[regexp {^spares: region (.+?)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+) (lattice|no group)} \
      $line - name x0 y0 x1 y1 kind]} {
    if {$kind eq "lattice"} { lappend regions [list $x0 $y0 $x1 $y1 $name] }
  } elseif {[regexp {^spares: cell (\S+)\s+(\S+)\s+group\s+(\d+) .* at\s+([0-9.]+)\s+([0-9.]+)$} \
      $line - name master group x y]} {
    dict set spares $name [list $master $group $x $y]
  } elseif {[regexp {reach ([0-9.]+) um$} $line - reach]} {
  } elseif {![regexp {^spares: domain } $line]} {
    ::result 0 report "line not understood: $line"
  }
}
if {$reach eq "" || ![dict size $spares] || ![llength $regions]} {
  ::result 0 report "$report_file gives no reach, spare or region"
  exit 1
}

# CELL SIZES
set sizes {}
set master ""
foreach line [split [::read_text $lef_file] \n] {
  if {[regexp {^MACRO (\S+)} $line - master]} continue
  if {$master ne "" && [regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+)} $line - width height]} {
    dict set sizes $master [list $width $height]
    set master ""
  }
}

# COMPONENTS OF THE DEF
# One component a line, as the layout tool writes them.
set dbu ""
set cells {}
set section 0
foreach line [split [::read_text $def_file] \n] {
  if {!$section} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line - dbu
    if {[string match "COMPONENTS *" $line]} { set section 1 }
    continue
  }
  if {[string match "END COMPONENTS*" $line]} break
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line - name master x y]} {
    lappend cells [list [string map {\\ ""} $name] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
if {$dbu eq "" || ![llength $cells]} {
  ::result 0 def "no units or no placed component in $def_file"
  exit 1
}

# SPARES IN THE LAYOUT
set centres {}
set found 0
set moved {}
foreach cell $cells {
  lassign $cell name master x y
  if {![dict exists $spares $name]} continue
  lassign [dict get $spares $name] want group want_x want_y
  if {$master ne $want || abs($x - $want_x) > 0.005 || abs($y - $want_y) > 0.005} {
    lappend moved "$name ($master at $x $y)"
    continue
  }
  incr found
  lassign [dict get $sizes $master] width height
  dict lappend centres $group [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
::result [expr {$found == [dict size $spares]}] layout \
  "$found of [dict size $spares] spares in [file tail $def_file] with their cell and place[expr {[llength $moved] ? ", changed: [lrange $moved 0 2]" : ""}]"

# SPARES IN THE NETLIST
set listed 0
set extra {}
foreach {- master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s+\(} [::read_text $netlist_file]] {
  if {[dict exists $spares $name] && [lindex [dict get $spares $name] 0] eq $master} {
    incr listed
  } elseif {[string match spare_* $name]} {
    lappend extra $name
  }
}
::result [expr {$listed == [dict size $spares] && ![llength $extra]}] netlist \
  "$listed of [dict size $spares] spares in [file tail $netlist_file] with their cell[expr {[llength $extra] ? ", unknown: [lrange $extra 0 2]" : ""}]"

# REACH
# From the centre of every logic cell in a region to the centre of the
# nearest group.
set groups {}
dict for {group boxes} $centres {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend groups [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set farthest 0
set farthest_cell ""
set measured 0
set outside 0
foreach cell $cells {
  lassign $cell name master x y
  if {[dict exists $spares $name] || ![dict exists $sizes $master]} continue
  if {[regexp {^sg13g2_(fill|decap|tie|antenna)} $master]} continue
  lassign [dict get $sizes $master] width height
  set x [expr {$x + $width / 2}]
  set y [expr {$y + $height / 2}]
  set nearest 1e18
  foreach group $groups {
    set distance [expr {hypot([lindex $group 0] - $x, [lindex $group 1] - $y)}]
    if {$distance < $nearest} { set nearest $distance }
  }
  set inside 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
  }
  if {!$inside} {
    incr outside
  }
  incr measured
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell "$name at [format %.1f $x] [format %.1f $y]"
  }
}
::result [expr {$measured > 0 && $farthest <= $reach}] reach \
  [format "%d logic cells, %d of them outside the %d regions with groups, farthest %.1f um from a group (%s), limit %s um" \
    $measured $outside [llength $regions] $farthest $farthest_cell $reach]

puts "spares: [expr {$failed ? "FAIL" : "PASS"}] [dict size $spares] spares in [dict size $centres] groups"
exit $failed
