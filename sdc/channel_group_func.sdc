# channel_group functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan stays off in this mode. The flow sets FLOW_SCAN_FREE so that both
# controls stay free there and repair also sees the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Hold the partition in functional operation (test_mode 0)
  set_case_analysis 0 [get_ports test_mode]
  # Hold the scan flops and clock gates out of shift (scan_en 0)
  set_case_analysis 0 [get_ports scan_en]
}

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

# Receive stream, from the top's rx ports through the top input buffer
set receive_inputs [get_ports {rx_valid rx_first rx_data[*]}]
set_input_delay {*}$outside -max 3.4 $receive_inputs
# The partition's registers may lag the top's mean arrival, against which
# the top holds its rx ports from 0.0 ns, by up to 0.27 ns at the slow
# corner (signoff-all-2). Fix that hold inside the partition, so that the
# top puts no delay cells on the receive nets.
set_input_delay {*}$outside -min -0.4 $receive_inputs

# Top interface: broadcast, capture control, reset, strap and MBIST commands
set top_inputs [get_ports {rst_n group_index[*] cap_start beam_* bist_enable bist_address[*] bist_write bist_read bist_background bist_compare}]
set_input_delay {*}$outside -max 4.0 $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs

set top_outputs [get_ports {cap_done cap_error sum_valid sum_data[*] bist_fail[*]}]
set_output_delay {*}$outside -max 4.0 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# Test ports, straight from and to the top's test pins. The tester holds
# test_mode and scan_en still around every capture, so they get the top's
# wire alone (2 ns), which leaves the reset bypass and the scan enable tree
# room to be timed where the flow leaves them free.
set_input_delay {*}$outside -max 2.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
