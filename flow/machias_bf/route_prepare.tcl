# Global routing layers and partition antennas

# Route the clock trunk and the tree's upper levels on Metal4 to TopMetal1,
# which the signals barely use. The floorplan's settings do not reach this
# stage, so the layers are set here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1

source [file join [file dirname [info script]] partition_antennas.tcl]
