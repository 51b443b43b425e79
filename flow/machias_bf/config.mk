# MACHIAS-BF top level

export DESIGN_NAME = machias_bf
export DESIGN_NICKNAME = machias_bf
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
include $(dir $(DESIGN_CONFIG))/../common/kit.mk
FLOW_LEVEL = $(PROJECT_DIR)/flow/machias_bf

# Placed partition views, one timing view per corner
PARTITION_VIEWS = $(PROJECT_DIR)/build/flow/channel_group/abstract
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
export DIE_AREA = 0 0 5685.12 2842.56
export CORE_AREA = 9.6 11.34 5675.52 2831.22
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
export HOLD_SLACK_MARGIN = 0.03
# The placement optimizer moves cells out of the memory bands
export ENABLE_DPO = 0
