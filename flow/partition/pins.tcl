set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set pitch [ord::dbu_to_microns [$metal4 getPitch]]
set pin_width [ord::dbu_to_microns [$metal4 getWidth]]
set pin_length 1.0
set phase [expr {[info exists ::env(RESERVED_TRACK_PHASE)] ? $::env(RESERVED_TRACK_PHASE) : 2}]
set width [ord::dbu_to_microns [$die dx]]
set top [expr {[ord::dbu_to_microns [$die yMax]] - $pin_length / 2}]
set bottom [expr {[ord::dbu_to_microns [$die yMin]] + $pin_length / 2}]

# Places the ports one after another from track index first, on every stride-th
# track that is not reserved, and returns the next free track.
proc ::place_row {ports first stride y} {
  upvar 1 pitch pitch phase phase pin_width pin_width pin_length pin_length
  set track $first
  foreach port $ports {
    while {$track % 4 == $phase} { incr track }
    place_pin -pin_name $port -layer Metal4 -location [list [expr {$track * $pitch}] $y] \
      -pin_size [list $pin_width $pin_length]
    incr track $stride
  }
  return $track
}

proc ::bus_ports {j} {
  set ports [list "hit_valid\[$j\]" "hit_hold\[$j\]"]
  for {set bit 0} {$bit < 26} {incr bit} { lappend ports "hit_data\[[expr {26 * $j + $bit}]\]" }
  lappend ports "hit_ready\[$j\]"
}

proc ::bus_bits {pattern count} {
  set ports {}
  for {set bit 0} {$bit < $count} {incr bit} { lappend ports [format $pattern $bit] }
  return $ports
}

# TOP EDGE
# Bus j lies under its own two matrix columns, the partition's 16 columns of
# 55 um being spread over its width. The guard buses 0 and 9 take the corners
# at one pin a free track, the others every second free track.
set column_scale [expr {$width / (16 * 55.0)}]
set stride 2
set bus_span [expr {29 * $stride * 4 / 3}]
::place_row [::bus_ports 0] 4 1 $top
for {set j 1} {$j <= 8} {incr j} {
  set centre [expr {((($j - 1) * 110) + 55) * $column_scale}]
  ::place_row [::bus_ports $j] [expr {round($centre / $pitch) - $bus_span / 2}] $stride $top
}
set last_track [expr {round($width / $pitch) - 4}]
::place_row [::bus_ports 9] [expr {$last_track - 39}] 1 $top

set frame_ports [concat [::bus_bits "frame_time\[%d\]" 12] frame_close frame_open]
set centre [expr {4 * 110 * $column_scale}]
::place_row $frame_ports [expr {round($centre / $pitch) - 13}] $stride $top

# BOTTOM EDGE
# clk_core stands under the side column right of the memories, where the
# clock trunk runs.
set macro_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_right [expr {max($macro_right, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set column_centre [expr {($macro_right + $width) / 2}]

set bottom_ports [concat \
  config_write config_calibration [::bus_bits "config_address\[%d\]" 9] \
  [::bus_bits "config_data\[%d\]" 32] [::bus_bits "config_window\[%d\]" 3] \
  readout_start readout_frame readout_valid readout_ready [::bus_bits "readout_data\[%d\]" 64] \
  status_ready status_idle status_evicted status_late status_dropped \
  scan_en [::bus_bits "scan_in\[%d\]" 4] [::bus_bits "scan_out\[%d\]" 4] test_mode rst_core_n]
set first [expr {round(($column_centre - 20) / $pitch) - [llength $bottom_ports] * $stride * 4 / 3}]
::place_row $bottom_ports $first $stride $bottom
::place_row clk_core [expr {round($column_centre / $pitch)}] 1 $bottom
