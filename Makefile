# MACHIAS-BF build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR ?= /tmp

LEVELS = channel_group machias_bf

.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) cells-$(level))
.PHONY: check-floorplan memory-paths

# Physical flow, one level at a time, through detailed placement
define level_rules
synth-$(1):
	scripts/flow_stage.sh $(1) synth

floorplan-$(1): synth-$(1)
	scripts/flow_stage.sh $(1) floorplan

place-$(1): floorplan-$(1)
	scripts/flow_stage.sh $(1) place

cells-$(1): synth-$(1)
	COUNT_DATABASE=build/flow/$(1)/results/ihp-sg13g2/$(1)/base/1_synth.odb \
	  openroad -no_init -no_splash -exit scripts/count_cells.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Placed partition views for the top, until the routed ones exist
.PHONY: abstract-channel_group
abstract-channel_group: place-channel_group
	scripts/flow_stage.sh channel_group abstract

synth-machias_bf: abstract-channel_group

# Clock tree, routing and the routed partition's views
.PHONY: cts-channel_group grt-channel_group route-channel_group finish-channel_group views-channel_group
cts-channel_group: place-channel_group
	scripts/flow_stage.sh channel_group cts

grt-channel_group: cts-channel_group
	scripts/flow_stage.sh channel_group grt

route-channel_group: grt-channel_group
	scripts/flow_stage.sh channel_group route

finish-channel_group: route-channel_group
	scripts/flow_stage.sh channel_group finish

views-channel_group: finish-channel_group
	scripts/flow_stage.sh channel_group views

# Top back end, from the placed top, on 4 threads
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/machias_bf/config.mk \
  WORK_HOME=$(CURDIR)/build/flow/machias_bf NUM_CORES=4

.PHONY: cts-machias_bf route-machias_bf final-machias_bf signoff-machias_bf

cts-machias_bf: place-machias_bf
	$(TOP_FLOW) cts

route-machias_bf: cts-machias_bf
	$(TOP_FLOW) route

# The partition's GDS is merged once it is routed, before that its cell stays empty
KIT_EMPTY_CELLS = RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
final-machias_bf: route-machias_bf
	$(TOP_FLOW) finish $(if $(wildcard build/flow/channel_group/views/channel_group.gds),,GDS_ALLOW_EMPTY='channel_group|$(KIT_EMPTY_CELLS)')

signoff-machias_bf: final-machias_bf
	signoff run signoff/machias_bf.toml -j 4 --out build/signoff/machias_bf

# Layout picture of the routed top for the documents
.PHONY: picture-machias_bf
picture-machias_bf:
	PICTURE_GDS=build/flow/machias_bf/results/ihp-sg13g2/machias_bf/base/6_final.gds \
	  PICTURE_PNG=doc/images/machias_bf.png PICTURE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  klayout -zz -r flow/machias_bf/layout_picture.py

# Floorplan and scan targets on each placed level
CHECK_LEVELS ?= channel_group

check-floorplan:
	@for level in $(CHECK_LEVELS); do scripts/check_floorplan.sh $$level || exit 1; done

# Functional memory paths of the placed partition
memory-paths:
	scripts/placed_sta.sh channel_group memory_paths.tcl

# Project checks across both levels, after both sign-off runs
.PHONY: signoff-channel_group flat-timing clock-report utilization signoff
signoff-channel_group: views-channel_group
	signoff run signoff/channel_group.toml -j 6 --out build/signoff/channel_group

flat-timing:
	scripts/flat_timing.sh

clock-report:
	scripts/clock_report.sh

utilization:
	openroad -no_init -no_splash -exit scripts/utilization_report.tcl

# Every level to GDS, its sign-off run and the project's own checks
signoff: signoff-channel_group signoff-machias_bf
	$(MAKE) flat-timing clock-report utilization memory-paths
	$(MAKE) check-floorplan CHECK_LEVELS="channel_group machias_bf"
	scripts/reset_x_check.sh
	scripts/scan_shift_check.sh channel_group build/flow/channel_group/results/ihp-sg13g2/channel_group/base/6_final.odb

# Continuous integration checks
.PHONY: ci
ci:
	tests/ci.sh
