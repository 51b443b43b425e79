# channel_group scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Bypass the functional reset and clock control (test_mode 1)
set_case_analysis 1 [get_ports test_mode]
# Shift the chains and open every clock gate (scan_en 1)
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Leave the drivers out of abstract views, where every arc would count them
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
}
set_load 0.020 [all_outputs]

# Keep slews well inside the kit's 2.5 ns, so that repair buffers long wires
set_max_transition 1.0 [current_design]

# Port budgets against the mean arrival of the core clock
set outside [at_mean_arrival clk_core]

# The tester drives and samples the chains at 25 MHz. A quarter of the
# shift period is kept for the top's wiring and the tester on each side.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 12.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Every other input holds still during shift but stays constrained, with the
# functional budgets.
set receive_inputs [get_ports {rx_valid rx_first rx_data[*]}]
set_input_delay {*}$outside -max 3.4 $receive_inputs
# The partition's registers may lag the top's mean arrival, against which
# the top holds its rx ports from 0.0 ns, by up to 0.27 ns at the slow
# corner (signoff-all-2). Fix that hold inside the partition, so that the
# top puts no delay cells on the receive nets.
set_input_delay {*}$outside -min -0.4 $receive_inputs

set top_inputs [get_ports {rst_n group_index[*] cap_start beam_* bist_enable bist_address[*] bist_write bist_read bist_background bist_compare}]
set_input_delay {*}$outside -max 4.0 $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs

set top_outputs [get_ports {cap_done cap_error sum_valid sum_data[*] bist_fail[*]}]
set_output_delay {*}$outside -max 4.0 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs
