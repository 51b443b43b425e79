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

# Top back end on the partition's routed views, on 8 threads
.PHONY: cts-machias_bf grt-machias_bf route-machias_bf final-machias_bf signoff-machias_bf
floorplan-machias_bf: views-channel_group

cts-machias_bf: place-machias_bf
	FLOW_THREADS=8 scripts/flow_stage.sh machias_bf cts

grt-machias_bf: cts-machias_bf
	FLOW_THREADS=8 scripts/flow_stage.sh machias_bf grt

route-machias_bf: grt-machias_bf
	FLOW_THREADS=8 scripts/flow_stage.sh machias_bf route

final-machias_bf: route-machias_bf
	FLOW_THREADS=8 scripts/flow_stage.sh machias_bf finish

# Timing ECO on the routed top, on sign-off's extraction of it
.PHONY: eco-machias_bf
eco-machias_bf: final-machias_bf
	FLOW_THREADS=8 scripts/eco_stage.sh machias_bf

signoff-machias_bf: eco-machias_bf
	signoff run signoff/machias_bf.toml -j 8 --out build/signoff/machias_bf

# Layout picture of the routed top for the documents
.PHONY: picture-machias_bf
picture-machias_bf:
	PICTURE_GDS=build/flow/machias_bf/results/ihp-sg13g2/machias_bf/eco/6_final.gds \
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

flat-timing: views
	scripts/flat_timing.sh

clock-report: views
	scripts/clock_report.sh

utilization:
	openroad -no_init -no_splash -exit scripts/utilization_report.tcl

# Every level to GDS, its sign-off run and the project's own checks, with a
# line a step in build/signoff/summary.txt
signoff:
	scripts/signoff_all.sh

# Hand-off views and pin order tables
include flow/views.mk

# Continuous integration checks
.PHONY: ci
ci:
	tests/ci.sh
