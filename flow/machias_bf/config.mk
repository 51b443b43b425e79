# MACHIAS-BF top level

export DESIGN_NAME = machias_bf
export DESIGN_NICKNAME = machias_bf
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
include $(dir $(DESIGN_CONFIG))/../common/kit.mk
FLOW_LEVEL = $(PROJECT_DIR)/flow/machias_bf

# Partition views, one timing view per corner, with the ports for
# synthesis: the routed ones once they exist, else the placed abstract
ROUTED_VIEWS = $(PROJECT_DIR)/build/flow/channel_group/views
PLACED_VIEWS = $(PROJECT_DIR)/build/flow/channel_group/abstract
PARTITION_VIEWS = $(if $(wildcard $(ROUTED_VIEWS)/channel_group_fast.lib),$(ROUTED_VIEWS),$(PLACED_VIEWS))
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/channel_group.lef
export ADDITIONAL_LIBS += $(PARTITION_VIEWS)/channel_group_slow.lib
export SLOW_LIB_FILES += $(PARTITION_VIEWS)/channel_group_slow.lib
export FAST_LIB_FILES += $(PARTITION_VIEWS)/channel_group_fast.lib
export TYP_LIB_FILES += $(PARTITION_VIEWS)/channel_group_typ.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The partition enters as its views: its RTL stays out, and the elaborator
# sees its ports in a blackbox written from its timing view
PARTITION_UNITS = channel_group capture_unit seed_buffer delay_generator read_scheduler \
  channel_sum bist_compare
export VERILOG_FILES = $(filter-out $(foreach unit,$(PARTITION_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv), \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))) $(PARTITION_VIEWS)/channel_group_ports.v
export SDC_FILE = $(PROJECT_DIR)/sdc/machias_bf_func.sdc
# Leave scan_en and test_mode free in the func SDC, so repair sees shift paths
export FLOW_SCAN_FREE = 1
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Floorplan
export DIE_AREA = 0 0 5624.64 2812.32
export CORE_AREA = 9.6 11.34 5615.04 2800.98
export KEEPOUT_AREA = 1480 1800 1680 2000
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_LEVEL)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/memory_bands.tcl
export MACRO_PLACE_HALO = 6 6
# The global placer diverges with a band region at each top memory (GPL-0305)
export MEMORY_BANDS = 0
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
export SCAN_GROUPS = clk_core 24 9 clk_fabric 33 1
export SCAN_MAX_LENGTH = 700
# The placement optimizer moves cells out of the memory bands
export ENABLE_DPO = 0

# Clock tree
# The kit's fanout limit of 8 binds the leaves too. Buffers every 100 um
# gave a tree 29 stages deep and 8 ns long at the slow corner, so they stand
# 300 um apart. The macros' clock pins are off the tree (clock_prepare.tcl),
# and the tree builder counts the clock gates' own trees, which keeps the
# gated flops with the free ones. Leaf and tree buffers of drive 4 and 8 draw
# about half the clock power of drive 16.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 300 \
  -buf_list "sg13g2_buf_4 sg13g2_buf_8"
export PRE_CTS_TCL = $(FLOW_LEVEL)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_LEVEL)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(PROJECT_DIR)/sdc/machias_bf_func.sdc
# The memories' hold at the slow corner is 0.73 to 1.05 ns, and their feed
# shares no clock path with the tree, so 5% derates on about 4.7 ns of each
# side take another 0.47 ns. A flop's clock-to-output gives back 0.34 ns.
# Placement parasitics make the register tree about 0.2 ns slower than the
# extracted one and the feeds a little faster, which the lead also covers.
export MEMORY_CLOCK_LEAD = 1.5
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.12
# Removing buffers to gain setup left long unbuffered nets after the last
# design repair (1.46 ns slew on u_compound/drain_valid in the first routed
# top), and extracted slews came out above the estimates
export SKIP_BUFFER_REMOVAL = 1
# The repairs after the clock tree and at global routing leave buffering out.
# Their buffer move strung up to 50 rebuffer cells, each driving the next
# and nothing else, on the compound bank's read-modify-write paths, 5 ns of
# the worst path, and kept adding them while the slack stood still. Without
# it the frozen RTL's top came out of the clock tree stage at +0.16 ns in
# place of -0.85 ns.
export SETUP_MOVE_SEQUENCE = sizeup,swap,clone,split
export SLEW_MARGIN = 50
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/route_prepare.tcl

# Finishing
# No decap in the fill, it breaks the kit's M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ADDITIONAL_GDS += $(wildcard $(ROUTED_VIEWS)/channel_group.gds)
