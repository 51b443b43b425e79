# MACHIAS-BF functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan stays off in this mode. The flow sets FLOW_SCAN_FREE so that both
# controls stay free there and repair also sees the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Hold the design in functional operation (test_mode 0)
  set_case_analysis 0 [get_ports test_mode]
  # Hold the scan flops and clock gates out of shift (scan_en 0)
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Bound test_mode to one shift period in the flow. It changes only between
  # tests and is timed in the shift mode, and a core-clock budget would put
  # it on impossible paths through the reset bypass to the AHB outputs.
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports test_mode]
  # Bound scan_en to one shift period in the flow as well. It switches only
  # around captures, and its paths into the partitions' scan flops are timed
  # in the shift mode. Its hold checks stay.
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en]
}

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

# Test ports from the tester. test_mode and scan_en are held still around
# every capture, and each chain's ports count from the clock of its flops
# (chain 33 runs on the fabric clock).
set_input_delay {*}$core_outside -max 1.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 2.0 [get_ports {scan_in[33]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[33]}]
set_output_delay {*}$fabric_outside -max 2.0 [get_ports {scan_out[33]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[33]}]

# Asynchronous resets
# Bound each reset's assertion to one period of its own clock. The release
# is synchronized inside, and an asynchronous pin has no hold relation.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_core_n]
# Remove the hold check from the asynchronous core reset pin
set_false_path -hold -from [get_ports rst_core_n]
# Bound the fabric reset's assertion to one fabric period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
# Remove the hold check from the asynchronous fabric reset pin
set_false_path -hold -from [get_ports rst_fabric_n]

# Clock domain crossings
# Bound every core to fabric path to one core period. The AHB handshake
# holds the crossing data still until the two-flop synchronizers release
# its request, so one core period leaves a full synchronizer cycle of margin.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Bound every fabric to core path the same way
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Remove hold between the asynchronous clocks, the synchronizers own it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Remove hold from fabric to core for the same reason
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
