# MODE
# Sign-off names the mode in MODE. The layout flow sets MODE to flow: the
# functional clocks with scan_en and test_mode left free, so that shift paths
# also get hold repair.
if {![info exists ::MODE]} {
  set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
set mode $::MODE
set core_period [dict get {func 8.5 flow 8.5 shift 40.0} $mode]
set link_period [dict get {func 12.5 flow 12.5 shift 40.0} $mode]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_link}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# TEST CONTROL
# test_mode is static: low in mission mode, high through a whole scan test.
# scan_en is low in capture and high while the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]

# CLK_CORE: MATRIX
set matrix_budget [dict get {func 3.4 flow 3.4 shift 10.0} $mode]
set matrix_inputs [get_ports {hit_valid[*] hit_data[*] shutter frame_time[*]}]
set_input_delay {*}$core_outside -max $matrix_budget $matrix_inputs
set_input_delay {*}$core_outside -min 0.0 $matrix_inputs
set_output_delay {*}$core_outside -max $matrix_budget [get_ports {hit_ready[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {hit_ready[*]}]

# CLK_LINK: SERIALIZER
set serializer_budget [dict get {func 5.6 flow 5.6 shift 10.0} $mode]
set serializer_inputs [get_ports {command_valid command_data[*] readout_ready}]
set serializer_outputs [get_ports {command_ready readout_valid readout_data[*]}]
set_input_delay {*}$link_outside -max $serializer_budget $serializer_inputs
set_input_delay {*}$link_outside -min 0.0 $serializer_inputs
set_output_delay {*}$link_outside -max $serializer_budget $serializer_outputs
set_output_delay {*}$link_outside -min 0.0 $serializer_outputs

# SCAN
# Chains 0 to 18 shift on clk_core and chain 19 on clk_link. The enable
# reaches registers of both clocks, so it carries a delay for each.
set test_share [dict get {func 0.5 flow 0.5 shift 0.25} $mode]
set core_scan_budget [expr {$test_share * $core_period}]
set link_scan_budget [expr {$test_share * $link_period}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$link_outside -max $link_scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$link_outside -max $link_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[19]}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$link_outside -max $link_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$link_outside -min 0.0 -add_delay [get_ports scan_en]

# The flow leaves scan_en free under the functional clocks, so that shift
# paths get hold repair. Its own paths, and those of the top's chain ends,
# only exist in shift, where the clocks run at 40 ns, so the flow bounds them
# to the 30 ns that shift leaves after the port budget. The bound also covers
# scan_en's paths into the other clock domain.
# Sign-off counts the core port budgets from the mean clock arrival at the
# port registers, most of which are hit registers in the top strip. The first
# flops of the top's chains sit in the bottom strip, whose clock comes up to
# 0.2 ns later at the fast corner, and a hold repair to the flow's own
# reference ended 0.02 ns short there after routing. The flow therefore holds
# the core scan inputs to a reference 0.2 ns earlier.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -min -0.2 [get_ports $core_scan_inputs]
  set_max_delay 30.0 -from [get_ports {scan_en scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
  set_max_delay 30.0 -to [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
}

# RESETS AND TEST MODE
# Both reset pins are sampled by synchronizers, and readout_valid is also
# cleared from rst_link_n at once. test_mode changes only between tests.
# Their paths are bounded to half the core period instead of being timed to an
# edge, and have no hold check, because no clock launches them. In test mode the reset
# pins reach every register through the synchronizers' bypass. That path
# exists only in shift, so the flow, where test_mode is free, bounds it as
# shift does.
set asynchronous_bound [expr {0.5 * [dict get {func 8.5 flow 40.0 shift 40.0} $mode]}]
set asynchronous_inputs [get_ports {rst_core_n rst_link_n test_mode}]
set_max_delay -ignore_clock_latency $asynchronous_bound -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# CROSSINGS BETWEEN CLK_CORE AND CLK_LINK
# Only the Gray pointers of the command and readout FIFOs and the words that
# they qualify cross. Each crossing is bounded to the core period, so that a
# pointer settles within one cycle of either reader, and has no hold check,
# because the clocks have no phase relation.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
