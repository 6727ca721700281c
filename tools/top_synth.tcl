set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units. The
# partition's slow view follows them.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The partition is built by its own flow and stays an instance of its view.
# The top's own units keep their hierarchy, so that every cell of the flat
# netlist carries the path of its unit and the floorplan can assign it to a
# strip by name.
read_rtl -top cru -blackbox cru_partition {*}$::env(SYNTH_SOURCES)
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
set MODE func
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $::env(SYNTH_STAGES)
report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/checks.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
