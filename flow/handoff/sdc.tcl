# All corners are loaded, so that the register whose clock arrival is
# nearest the mean, which the port budgets are counted from, suits each.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $::env(HANDOFF_TOP) -no_black_boxes]} {
  utl::error FLW 60 "[file tail $::env(HANDOFF_NETLIST)] does not link"
}
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)

# write_sdc names the first corner's library in each set_driving_cell, which
# a session of another corner lacks. The option is taken out, as the
# project's constraints have it.
set channel [open $::env(HANDOFF_SDC_OUT)]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set channel [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $channel $text
close $channel
puts "sdc: [file tail $::env(HANDOFF_SDC_OUT)], $count driving cells without a library"
