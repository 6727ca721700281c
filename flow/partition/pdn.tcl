# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 straps carry the supply pins, and their via stacks down to the
# Metal1 rails land on Metal4. Every strap is centred on a free Metal4 track
# midway between two reserved ones, and the stack is kept to the least metal
# on Metal2 to Metal4, so no landing pad reaches a reserved track. Pitch,
# spacing and offsets are multiples of four Metal4 tracks for that reason.
set tech [ord::get_db_tech]
set track [ord::dbu_to_microns [[$tech findLayer Metal4] getPitch]]
set phase [expr {[info exists ::env(RESERVED_TRACK_PHASE)] ? $::env(RESERVED_TRACK_PHASE) : 2}]
set free_centre [expr {(($phase + 2) % 4) * $track}]
set top_width 2.2
set top_pitch [expr {40 * 4 * $track}]
set top_spacing [expr {8 * 4 * $track - $top_width}]
set top_offset [expr {5 * 4 * $track + $free_centre}]

# CORE GRID
# The rails feed on TopMetal1 directly. Metal5 straps over the rows would lie
# parallel to the rails and join nothing but TopMetal1, and the grid builder
# cannot close the strips between the memories with them, so Metal5 carries
# straps only over the memories and stays free for signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -spacing $top_spacing -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -min_width_layers {Metal2 Metal3 Metal4}

# MEMORY GRIDS
# The memories' supply pins run upright on Metal4 (VDD! at the pin edge,
# VDDARRAY! over the array, VSS! throughout), so Metal5 straps at a fine pitch
# cross every one of them. The core grid's TopMetal1 straps pass over the
# memories and take the Metal5 straps down; a TopMetal1 strap in the memory
# grid would cut them off at the memory's edge instead.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 1.6 -pitch 15.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
