# Partition abstract views

# Write one corner's timing model and the LEF in a session of its own.
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the routed level's parasitics, or estimate the placed level's
set routed [info exists ::env(ABSTRACT_SPEF)]
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
}

# Leave the port drivers out, or each arc would carry the driving cell's
# delay once more at the top
set ::env(ABSTRACT_VIEW) 1
set ::env(FLOW_SCAN_FREE) 1
read_sdc $::env(ABSTRACT_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The top counts the partition's clock latency itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
puts "Abstract of $::env(DESIGN_NAME) at the $corner corner in $::env(ABSTRACT_DIR)"
