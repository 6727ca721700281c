set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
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
# Registers keep their names, polarity and count, so that the equivalence
# check and sign-off's RTL check can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
set MODE func
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $::env(SYNTH_STAGES)
report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/checks.txt
write_netlist $::env(SYNTH_NETLIST)
