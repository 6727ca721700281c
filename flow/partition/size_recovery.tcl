# SIZING RECOVERY
# Cells whose every pin keeps RECOVERY_SETUP_BOUND of setup slack take the
# smallest size of their family. The clock network, port buffers, ties,
# spares, diodes, hold and delay cells, registers and every dont_touch cell
# keep their size, as do the buffers that a slew or load limit asked for
# and the drivers of memory inputs, whose 0.595 ns slew limit a smaller
# driver soon breaks. The partition has no synchronizer.
set bound $::env(RECOVERY_SETUP_BOUND)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slew_share [expr {1.0 - $::env(RECOVERY_SLEW_MARGIN) / 100.0}]
set cap_share [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
set block [ord::get_db_block]

# SIZES
set dont_use $::env(DONT_USE_CELLS)
set family_sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(sg13g2_.+)_(\d+)$} $name -> family drive]} continue
    if {[lsearch -exact $dont_use $name] >= 0 || [get_lib_cells -quiet */$name] eq ""} continue
    dict lappend family_sizes $family [list $drive $name]
  }
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}

# Worst slack of a net's pins against a limit of the given kind, less the
# share kept in hand.
proc limit_slack {kind net share} {
  with_output_to_variable report { report_check_types -max_$kind -net $net -digits 6 -no_line_splits }
  set worst 1e30
  foreach line [split $report "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> limit value]} {
      set worst [expr {min($worst, $limit * $share - $value)}]
    } elseif {![regexp {^(max \S+|Pin\s+Limit\s+\S+\s+Slack|-+|\s*)$} $line]} {
      error "recovery: limit report line not understood: $line"
    }
  }
  return $worst
}

proc ends_under {side corner margin} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# CANDIDATES
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master getType] ne "CORE"} continue
  if {[regexp {^(input|output|clkbuf|clkload|sram_clock|spare|tie|hold|load_slew|max_cap|ANTENNA)} [$inst getName]]} continue
  if {![regexp {^(sg13g2_.+)_(\d+)$} [$master getName] -> family drive] || ![dict exists $family_sizes $family]} continue
  if {[regexp {dlygate|lgcp|df|dl|sync} $family]} continue
  set smallest [lindex [lsort -integer -index 0 [dict get $family_sizes $family]] 0]
  if {[lindex $smallest 0] >= $drive} continue
  set cell [get_cells [$inst getName]]
  set output ""
  set clocked 0
  set slack 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    if {[get_property $pin is_clock]} { set clocked 1 }
    set slack [expr {min($slack, [pin_slack $pin max])}]
    if {[get_property $pin direction] eq "output"} { set output [get_nets -of_objects $pin] }
  }
  if {$clocked || $output eq "" || $slack < $bound} continue
  if {[get_cells -quiet -of_objects [get_pins -quiet -of_objects $output -filter "direction == input"] \
      -filter "is_memory"] ne ""} continue
  lappend candidates [list [$inst getName] $cell [$master getName] [lindex $smallest 1] $output]
}
puts "recovery: [llength $candidates] cells keep $bound ns of setup slack and have a smaller size"

# SLACK BEFORE
# The ends under the setup bound and under the hold margin may not get
# worse.
set before [dict create max [ends_under max slow $bound]]
foreach corner {slow fast} { dict set before $corner [ends_under min $corner $hold_margin] }

# DOWNSIZING
# Every candidate takes its smallest size at once. The wires are estimated
# again, and the swapped cells on the nets of each path that loses slack
# under the setup bound or the hold margin take their own size back, as does
# each cell whose output breaks a slew or load limit, until none is left.
set swapped [dict create]
foreach candidate $candidates {
  lassign $candidate name cell original smaller output
  dict set swapped $name [list $cell $original $smaller $output]
  replace_cell $cell $smaller
}
set round 0
while {1} {
  estimate_parasitics -global_routing
  set restore [dict create]
  foreach {side corner margin} [list max slow $bound min slow $hold_margin min fast $hold_margin] {
    set key [expr {$side eq "max" ? "max" : $corner}]
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $before $key $end] && [get_property $path slack] >= [dict get $before $key $end] - 0.001} continue
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net] {
          set name [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $swapped $name]} { dict set restore $name 1 }
        }
      }
    }
  }
  dict for {name swap} $swapped {
    if {[dict exists $restore $name]} continue
    set output [lindex $swap 3]
    if {[limit_slack slew $output $slew_share] < 0 || [limit_slack capacitance $output $cap_share] < 0} {
      dict set restore $name 1
    }
  }
  incr round
  puts "recovery: round $round, [dict size $restore] of [dict size $swapped] cells take their size back"
  if {[dict size $restore] == 0} break
  foreach name [dict keys $restore] {
    lassign [dict get $swapped $name] cell original
    replace_cell $cell $original
    dict unset swapped $name
  }
}

set saved 0.0
dict for {name swap} $swapped {
  lassign $swap - original smaller
  set saved [expr {$saved + [get_property [lindex [get_lib_cells */$original] 0] area] \
    - [get_property [lindex [get_lib_cells */$smaller] 0] area]}]
}
puts [format "recovery: %d cells take their smallest size, %.0f um2 given back" [dict size $swapped] $saved]
