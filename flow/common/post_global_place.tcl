# After global placement

source $::env(FLOW_COMMON)/memory_registers.tcl
if {[info exists ::env(EAST_CELLS)]} {
  source $::env(FLOW_COMMON)/east_cells.tcl
}
source $::env(FLOW_COMMON)/port_buffers.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
