# channel_group partition

export DESIGN_NAME = channel_group
export DESIGN_NICKNAME = channel_group
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
include $(dir $(DESIGN_CONFIG))/../common/kit.mk
FLOW_LEVEL = $(PROJECT_DIR)/flow/channel_group

# Synthesis
export SYNTH_HDL_FRONTEND = slang
PARTITION_UNITS = channel_group capture_unit seed_buffer delay_generator read_scheduler \
  channel_sum bist_compare sram_512x64 clock_gate
export VERILOG_FILES = $(foreach unit,$(PARTITION_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_DIR)/sdc/channel_group_func.sdc
# Leave scan_en and test_mode free in the func SDC, so repair sees shift paths
export FLOW_SCAN_FREE = 1
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Floorplan
export DIE_AREA = 0 0 1280 1364.58
export CORE_AREA = 4.8 3.78 1274.88 1360.8
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_LEVEL)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/macros.tcl
export MACRO_PLACE_HALO = 6 6
export MEMORY_BANDS = 1
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export EAST_CELLS = u_capture/*
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
export SCAN_GROUPS = clk_core 0 6
export SCAN_MAX_LENGTH = 700
# The placement optimizer moves cells out of the memory bands
export ENABLE_DPO = 0

# Clock tree
# The kit's fanout limit of 8 binds the leaves. A tree of sg13g2_buf_4 and
# sg13g2_buf_8 draws about 60% of the clock power of the stock
# sg13g2_buf_16. It shrinks more than the memories' sg13g2_buf_16 feeds from
# the slow to the fast corner, so the memories lead their flops by 1.2 ns at
# the slow corner to keep release 1.1's lead at the fast one. The stock
# clustering gave the clock gates clusters 1.5 mm across, and one gate's
# flops missed hold by 0.06 ns at the fast corner at the end of such a leaf.
# At 250 um between buffers the small gated trees' roots drove 16 leaves.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -buf_list "sg13g2_buf_4 sg13g2_buf_8" \
  -macro_clustering_size 4 -macro_clustering_max_diameter 100
export PRE_CTS_TCL = $(FLOW_COMMON)/macro_clock_detach.tcl
export MACRO_CLOCK_LEAD = 1.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Repair slews with room for the antenna diodes that come after
export SLEW_MARGIN = 50
export CAP_MARGIN = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
