# Release 3.0: the rectangular derivative of the top level
#
# Included at the end of the Makefile, after grade.mk, whose variables it
# uses. The derivative is a new top level, combiner_rect, from release
# 1.1's RTL with the released constraints on the kit update. It reads
# release 1.2's partition as it was signed off, and draws its own outline
# in flow/rect/floorplan.tcl. The other stages are the released stage
# scripts, with the speed grade's own steps at their hooks.

COMBINER_RECT := $(BUILD)/combiner_rect
RECT_STEPS := $(wildcard flow/rect/*.tcl) $(GRADE_STEPS)
CHANNEL_RECT_VIEWS := $(CHANNEL_ECO)/channel.lef $(CHANNEL_ECO)/channel_slow.lib $(CHANNEL_ECO)/channel_fast.lib
COMBINER_RECT_FLOW := $(COMBINER_FLOW) $(KIT_UPDATE) $(COMBINER_SDC) $(RECT_STEPS) $(CHANNEL_RECT_VIEWS)
COMBINER_RECT_ENV := FLOW_KIT=$(ECO_KIT) FLOW_BUILD=$(COMBINER_RECT) FLOW_SDC=constraints/combiner/func.sdc \
	FLOW_PARTITION_BUILD=$(CHANNEL_ECO) FLOW_GRADE_STEPS=flow/rect FLOW_FLOORPLAN=flow/rect/floorplan.tcl

.PHONY: rect synth-combiner-rect $(addsuffix -combiner-rect,floorplan pdn place resize cts route final) views-rect image-rect

rect: $(COMBINER_RECT)/combiner.gds abstract-channel-eco

# Synthesis of release 1.1's top without the kit update's banned masters
synth-combiner-rect: $(COMBINER_RECT)/synth.v
$(COMBINER_RECT)/synth.sum: tools/synth.tcl $(PHASE_RESET)/src.done $(KIT_UPDATE) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER_RECT)/synth.v: $(COMBINER_RECT)/synth.sum
	FLOW_KIT=$(ECO_KIT) $(call synthesize,combiner,$(COMBINER_RECT),constraints/combiner/func.sdc,channel,$(PHASE_RESET_COMBINER_RTL))
	cat $(COMBINER_RECT)/counts.txt

# Layout stages, one database and DEF a stage, each from the one before
$(foreach stage,floorplan pdn place resize cts route final,$(eval $(stage)-combiner-rect: $(COMBINER_RECT)/$(stage).odb))

$(COMBINER_RECT)/floorplan.sum: $(COMBINER_RECT)/synth.v flow/combiner/floorplan.tcl $(COMBINER_RECT_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_RECT)/pdn.sum: $(COMBINER_RECT)/floorplan.odb flow/combiner/pdn.tcl $(COMBINER_RECT_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_RECT)/place.sum: $(COMBINER_RECT)/pdn.odb flow/combiner/place.tcl $(COMBINER_RECT_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_RECT)/resize.sum: $(COMBINER_RECT)/place.odb flow/combiner/resize.tcl $(COMBINER_RECT_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_RECT)/cts.sum: $(COMBINER_RECT)/resize.odb flow/combiner/cts.tcl $(COMBINER_RECT_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_RECT)/route.sum: $(COMBINER_RECT)/cts.odb flow/combiner/route.tcl $(COMBINER_RECT_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_RECT)/final.sum: $(COMBINER_RECT)/route.odb flow/combiner/final.tcl $(COMBINER_RECT_FLOW) FORCE
	$(sum_inputs)

$(COMBINER_RECT)/%.odb: $(COMBINER_RECT)/%.sum
	$(COMBINER_RECT_ENV) $(call lay_out,flow/combiner/$*.tcl,$(COMBINER_RECT)/$*.log)

$(COMBINER_RECT)/place.def: $(COMBINER_RECT)/place.odb
$(COMBINER_RECT)/final.def $(COMBINER_RECT)/final.v $(COMBINER_RECT)/final.spef: $(COMBINER_RECT)/final.odb

$(COMBINER_RECT)/gds.sum: $(COMBINER_RECT)/final.def $(CHANNEL_ECO)/channel.lef $(CHANNEL_ECO)/channel.gds $(MERGE_INPUTS) FORCE
	$(merge_sum)
$(COMBINER_RECT)/combiner.gds: $(COMBINER_RECT)/gds.sum
	$(call merge_gds,$(COMBINER_RECT),$@,$(CHANNEL_ECO))

# Hand-off views, with release 1.2's partition views
$(eval $(call level_views,combiner_rect,combiner,$(COMBINER_RECT),$(ECO_RULES),$(VIEWS)/channel_eco,constraints/combiner))
$(eval $(call generated_abstract,combiner_rect,combiner,$(VIEWS)/channel_eco))
$(VIEWS)/combiner_rect/combiner.lef: export VIEW_OUTLINE = rectangle

views-rect: $(combiner_rect_FILES)
	@ls -l $^

# Picture of the routed derivative
image-rect: doc/images/combiner_rect_routed.png
doc/images/combiner_rect_routed.png: $(COMBINER_RECT)/final.odb $(CHANNEL_ECO)/channel.lef flow/combiner/image.tcl
	IMAGE_DEF=$(COMBINER_RECT)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=2400 IMAGE_PARTITION_LEF=$(CHANNEL_ECO)/channel.lef \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/combiner/image.tcl > $(COMBINER_RECT)/image.log 2>&1

# Table of the derivative's spare groups for the integration notes
.PHONY: spare-table-rect
spare-table-rect: doc/spare_groups_combiner_rect.csv
doc/spare_groups_combiner_rect.csv: $(COMBINER_RECT)/final.def scripts/spare_groups.py
	python3 scripts/spare_groups.py $< $@
