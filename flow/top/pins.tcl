# Every pin is on Metal4, on a track that is not reserved. Tracks are counted
# from x = 0, and every fourth one, from the phase on, is reserved.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set pitch [ord::dbu_to_microns [$metal4 getPitch]]
set pin_width [ord::dbu_to_microns [$metal4 getWidth]]
set pin_length 1.0
set phase $::env(RESERVED_TRACK_PHASE)
set die [[ord::get_db_block] getDieArea]
set top [expr {[ord::dbu_to_microns [$die yMax]] - $pin_length / 2}]
set bottom [expr {[ord::dbu_to_microns [$die yMin]] + $pin_length / 2}]

# Places the ports one after another on every stride-th free track, centred
# on x.
proc ::place_row {ports centre stride y} {
  upvar 1 pitch pitch phase phase pin_width pin_width pin_length pin_length
  set track [expr {round($centre / $pitch) - ([llength $ports] * $stride * 4 / 3) / 2}]
  foreach port $ports {
    while {$track % 4 == $phase} { incr track }
    place_pin -pin_name $port -layer Metal4 -location [list [expr {$track * $pitch}] $y] \
      -pin_size [list $pin_width $pin_length]
    incr track $stride
  }
}

proc ::bus_bits {name low high} {
  set ports {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
  return $ports
}

# TOP EDGE: HIT BUSES
# Bus b lies under matrix columns 2b and 2b+1.
for {set bus 0} {$bus < 32} {incr bus} {
  set ports [concat "hit_valid\[$bus\]" "hit_ready\[$bus\]" \
    [::bus_bits hit_data [expr {26 * $bus}] [expr {26 * $bus + 25}]]]
  ::place_row $ports [expr {110.0 * $bus + 55.0}] 1 $top
}

# TOP EDGE: FRAME
::place_row [concat shutter [::bus_bits frame_time 0 11]] 1760.0 1 $top

# BOTTOM EDGE: CLOCKS
# clk_core enters at the centre, under the channel between partitions 1 and 2.
# Each clock pin stands on the middle track between two reserved tracks, so
# that a chip line on either keeps the double spacing of a clock net from it,
# and its neighbour tracks stay free for the double spacing of the trunk.
proc ::place_clock_pin {port centre y} {
  upvar 1 pitch pitch phase phase pin_width pin_width pin_length pin_length
  set track [expr {round($centre / $pitch)}]
  while {$track % 4 != ($phase + 2) % 4} { incr track }
  place_pin -pin_name $port -layer Metal4 -location [list [expr {$track * $pitch}] $y] \
    -pin_size [list $pin_width $pin_length]
}
::place_clock_pin clk_core 1760.0 $bottom
::place_clock_pin clk_link 1900.0 $bottom

# BOTTOM EDGE: SERIALIZER
::place_row [concat command_valid command_ready [::bus_bits command_data 0 15]] 1860.0 2 $bottom
::place_row [concat readout_valid readout_ready [::bus_bits readout_data 0 31]] 1960.0 2 $bottom

# BOTTOM EDGE: RESETS AND TEST
::place_row {rst_core_n rst_link_n test_mode scan_en} 1720.0 2 $bottom
set ports {}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
::place_row $ports 1680.0 2 $bottom

# BOTTOM EDGE: PARTITION CHAINS
# Chain 4p+k runs through chain k of partition p, so its pins lie under that
# partition, near its own scan pins in the side column.
for {set partition 0} {$partition < 4} {incr partition} {
  set ports {}
  for {set chain [expr {4 * $partition}]} {$chain < 4 * $partition + 4} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  ::place_row $ports [expr {$::env(PARTITION_X0) + $partition * $::env(PARTITION_PITCH) + 640.0}] 2 $bottom
}
