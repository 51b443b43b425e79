# Hand-off views for chip integration

group_final = build/flow/channel_group/results/ihp-sg13g2/channel_group/base/6_final.odb
top_final = build/flow/machias_bf/results/ihp-sg13g2/machias_bf/eco/6_final.odb

.PHONY: views handoff-channel_group handoff-machias_bf pin-order

# Views of both levels in build/views, from the layouts as they stand
views: handoff-channel_group handoff-machias_bf

handoff-channel_group: $(group_final)
	scripts/handoff_views.sh channel_group

handoff-machias_bf: $(top_final)
	scripts/handoff_views.sh machias_bf

# Build a level's final layout only where it is missing. A rebuilt partition
# needs the top rebuilt as well, which make signoff does.
$(group_final):
	$(MAKE) views-channel_group

$(top_final):
	$(MAKE) eco-machias_bf

# Pin order tables of the routed levels, committed in doc/pins
pin-order: $(group_final) $(top_final)
	PIN_DATABASE=$(group_final) PIN_TABLE=doc/pins/channel_group.tsv \
	  openroad -no_init -no_splash -exit scripts/pin_order.tcl
	PIN_DATABASE=$(top_final) PIN_TABLE=doc/pins/machias_bf.tsv \
	  openroad -no_init -no_splash -exit scripts/pin_order.tcl
