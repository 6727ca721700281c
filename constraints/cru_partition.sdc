# MODE
# Sign-off names the mode in MODE. The layout flow sets MODE to flow: the
# functional clock with scan_en and test_mode left free, so that shift paths
# also get hold repair.
if {![info exists ::MODE]} {
  set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
set mode $::MODE
set period [dict get {func 8.5 flow 8.5 shift 40.0} $mode]

# CLK_CORE
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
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

# Every port meets a register of the top in its strip. The top keeps 40% of
# the functional period (3.4 ns) on its side; in shift it keeps 25%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [dict get {func 3.4 flow 3.4 shift 10.0} $mode]

# TOP EDGE: HIT BUSES AND FRAME
set top_inputs [get_ports {hit_valid[*] hit_hold[*] hit_data[*] frame_time[*] frame_close frame_open}]
set_input_delay {*}$outside -max $budget $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set_output_delay {*}$outside -max $budget [get_ports {hit_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hit_ready[*]}]

# BOTTOM EDGE: CONFIGURATION, READOUT AND STATUS
set bottom_inputs [get_ports {config_* readout_start readout_frame readout_ready}]
set bottom_outputs [get_ports {readout_valid readout_data[*] status_*}]
set_input_delay {*}$outside -max $budget $bottom_inputs
set_input_delay {*}$outside -min 0.0 $bottom_inputs
set_output_delay {*}$outside -max $budget $bottom_outputs
set_output_delay {*}$outside -min 0.0 $bottom_outputs

# BOTTOM EDGE: SCAN
set scan_inputs [get_ports {scan_en scan_in[*] test_mode}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# The top asserts and releases rst_core_n from its own reset synchronizer on
# clk_core, so the partition times it like any other input and recovery and
# removal are checked at every register and memory pin that it reaches.
set_input_delay {*}$outside -max $budget [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]
