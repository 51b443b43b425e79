# After the clock tree

# Hang the memories on their own clock branch where the level asks for it
if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
  source $::env(FLOW_COMMON)/macro_clock.tcl
}

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
