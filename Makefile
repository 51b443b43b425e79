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

# Floorplan and scan targets on each placed level
CHECK_LEVELS ?= channel_group

check-floorplan:
	@for level in $(CHECK_LEVELS); do scripts/check_floorplan.sh $$level || exit 1; done

# Functional memory paths of the placed partition
memory-paths:
	scripts/placed_sta.sh channel_group memory_paths.tcl
