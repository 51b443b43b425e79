# channel_group settings with an outline drawn for 45% utilization

export CORE_AREA = 4.8 3.78 1275.2 1614.06
export MAX_ROUTING_LAYER = Metal5
export SCAN_MAX_LENGTH = 700
export MACRO_PLACE_HALO = 6 6
