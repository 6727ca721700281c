# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Metal1 rails under the cells, TopMetal1 straps in the strips and channels
# (the partitions cut them), TopMetal2 straps across the whole die. Both strap
# layers sit on a multiple of the 1.92 um reserved-track period, centred
# between two reserved Metal4 tracks, and the Metal4 landings of the rail vias
# are kept to the least width, so that no supply shape touches a reserved
# track.
set period [expr {4 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer Metal4] getPitch]]}]
set between [expr {(($::env(RESERVED_TRACK_PHASE) + 2) % 4) * $period / 4 + 2 * $period}]
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch [expr {10 * $period}] -offset $between \
  -spacing [expr {5 * $period - 2.2}]
# The TopMetal2 figures are shared with the partition, which keeps its fill
# off the straps. Their phase is taken from the partitions' lower edge.
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set strap_pitch $::env(TOPMETAL2_STRAP_PITCH)
set strap_offset [expr {fmod($::env(PARTITION_Y) + $::env(TOPMETAL2_STRAP_PHASE) - $core_bottom + $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(TOPMETAL2_STRAP_WIDTH) -pitch $strap_pitch \
  -offset [format %.3f $strap_offset] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -min_width_layers {Metal2 Metal3 Metal4 Metal5} -max_columns 1
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are TopMetal1 straps. The top joins them from its
# TopMetal2 straps and adds nothing else over them.
define_pdn_grid -name partition -macro -cells cru_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
