# MACHIAS-BF scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Bypass the reset synchronizers and clock control (test_mode 1)
set_case_analysis 1 [get_ports test_mode]
# Shift the chains and open every clock gate (scan_en 1)
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fabric}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {frame_valid frame_data[*] frame_last}]

# Keep slews well inside the kit's 2.5 ns, so that repair buffers long wires
set_max_transition 1.0 [current_design]

# Port budgets against the mean arrival of each clock
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Receive streams from the abutting deserializers
set_input_delay {*}$core_outside -max 3.0 [get_ports rx*]
set_input_delay {*}$core_outside -min 0.0 [get_ports rx*]

# Transmit events
set_input_delay {*}$core_outside -max 3.3 [get_ports tx_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports tx_*]

# Frame stream to the DMA across the die, frame_ready from the same DMA
set_output_delay {*}$core_outside -max 3.75 [get_ports {frame_valid frame_data[*] frame_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {frame_valid frame_data[*] frame_last}]
set_input_delay {*}$core_outside -max 3.75 [get_ports frame_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports frame_ready]

# AHB-Lite slave and its interrupt. The interrupt controller samples irq on
# the fabric clock like the bus, so irq gets the bus budget.
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# Scan ports. The tester drives and samples the chains at 25 MHz and keeps
# a quarter of the period on each side. Each chain's ports count from the
# clock of its flops (chain 33 runs on the fabric clock).
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[33]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[33]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[33]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[33]}]

# Asynchronous resets
# Bound each reset to one shift period. In test mode the reset pins reach
# every flop directly, bypassing the synchronizers.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
# Remove the hold check from the asynchronous core reset pin
set_false_path -hold -from [get_ports rst_core_n]
# Bound the fabric reset to one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
# Remove the hold check from the asynchronous fabric reset pin
set_false_path -hold -from [get_ports rst_fabric_n]

# Clock domain crossings
# Bound every core to fabric path to one shift period. Both clocks come
# from the tester at the same rate but without a common edge.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Bound every fabric to core path the same way
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Remove hold between the asynchronous clocks, the synchronizers own it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Remove hold from fabric to core for the same reason
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
