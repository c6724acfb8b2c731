# Top-level layout and the partition's abstract
#
# Included at the end of the Makefile, after the channel partition's rules,
# whose variables and sum_inputs it uses.

COMBINER_FLOW := flow/combiner/setup.tcl $(wildcard flow/common/*.tcl) $(TOOL_HOOKS)
PARTITION_VIEWS := $(CHANNEL)/channel.lef $(CHANNEL)/channel_slow.lib

.PHONY: abstract-channel floorplan-combiner pdn-combiner place-combiner resize-combiner cts-combiner \
	route-combiner final-combiner gds-combiner views-combiner image-combiner images-routed

# Partition abstract and its timing views, one session a corner, from the
# routed partition
abstract-channel: $(CHANNEL)/channel.lef $(CHANNEL)/channel_slow.lib $(CHANNEL)/channel_typ.lib \
	$(CHANNEL)/channel_fast.lib

$(CHANNEL)/abstract.sum: $(CHANNEL)/final.odb flow/channel/abstract.tcl flow/channel/timing_view.tcl \
	$(CHANNEL_FLOW) $(CHANNEL_SDC) FORCE
	$(sum_inputs)
$(CHANNEL)/channel.lef: $(CHANNEL)/abstract.sum
	$(call lay_out,flow/channel/abstract.tcl,$(CHANNEL)/abstract.log)
$(CHANNEL)/channel_%.lib: $(CHANNEL)/abstract.sum
	VIEW_CORNER=$* $(call lay_out,flow/channel/timing_view.tcl,$(CHANNEL)/view_$*.log)

# Top-level layout, one database and DEF a stage
floorplan-combiner: $(COMBINER)/floorplan.odb
pdn-combiner: $(COMBINER)/pdn.odb
place-combiner: $(COMBINER)/place.odb
resize-combiner: $(COMBINER)/resize.odb
cts-combiner: $(COMBINER)/cts.odb
route-combiner: $(COMBINER)/route.odb
final-combiner: $(COMBINER)/final.odb

COMBINER_VIEWS := $(PARTITION_VIEWS) $(CHANNEL)/channel_fast.lib

$(COMBINER)/floorplan.sum: $(COMBINER)/synth.v $(PARTITION_VIEWS) flow/combiner/floorplan.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER)/pdn.sum: $(COMBINER)/floorplan.odb $(PARTITION_VIEWS) flow/combiner/pdn.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER)/place.sum: $(COMBINER)/pdn.odb $(PARTITION_VIEWS) flow/combiner/place.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER)/resize.sum: $(COMBINER)/place.odb $(PARTITION_VIEWS) flow/combiner/resize.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER)/cts.sum: $(COMBINER)/resize.odb $(COMBINER_VIEWS) flow/combiner/cts.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER)/route.sum: $(COMBINER)/cts.odb $(COMBINER_VIEWS) flow/combiner/route.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER)/final.sum: $(COMBINER)/route.odb $(COMBINER_VIEWS) flow/combiner/final.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)

$(COMBINER)/%.odb: $(COMBINER)/%.sum
	$(call lay_out,flow/combiner/$*.tcl,$(COMBINER)/$*.log)

$(COMBINER)/place.def: $(COMBINER)/place.odb
$(COMBINER)/final.def $(COMBINER)/final.v $(COMBINER)/final.spef: $(COMBINER)/final.odb

# GDS of the routed top level, merged with the cells', the SRAMs' and the
# partition's layouts
gds-combiner: $(COMBINER)/combiner.gds
$(COMBINER)/gds.sum: $(COMBINER)/final.def $(CHANNEL)/channel.lef $(CHANNEL)/channel.gds $(MERGE_INPUTS) FORCE
	$(merge_sum)
$(COMBINER)/combiner.gds: $(COMBINER)/gds.sum
	$(call merge_gds,$(COMBINER),$@,$(CHANNEL))

# Hand-off views of the routed top level: GDS, netlist, SPEF and the SDC of
# each mode
views-combiner: $(COMBINER)/combiner.gds $(COMBINER)/final.odb $(COMBINER)/combiner_func.sdc $(COMBINER)/combiner_shift.sdc

$(COMBINER)/combiner_%.sdc: $(COMBINER)/final.odb flow/combiner/sdc_view.tcl constraints/combiner/%.sdc $(COMBINER_SDC)
	VIEW_MODE=$* $(call lay_out,flow/combiner/sdc_view.tcl,$(COMBINER)/sdc_$*.log)

# Pictures of the placed top level and of both routed levels
image-combiner: doc/images/combiner_placed.png
doc/images/combiner_placed.png: $(COMBINER)/place.def $(PARTITION_VIEWS) flow/combiner/image.tcl
	IMAGE_DEF=$(COMBINER)/place.def IMAGE_FILE=$@ IMAGE_WIDTH=2400 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/combiner/image.tcl > $(COMBINER)/image.log 2>&1

images-routed: doc/images/channel_routed.png doc/images/combiner_routed.png
doc/images/channel_routed.png: $(CHANNEL)/final.odb flow/channel/image.tcl
	IMAGE_DEF=$(CHANNEL)/final.def IMAGE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/channel/image.tcl > $(CHANNEL)/image_routed.log 2>&1
doc/images/combiner_routed.png: $(COMBINER)/final.odb $(PARTITION_VIEWS) flow/combiner/image.tcl
	IMAGE_DEF=$(COMBINER)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/combiner/image.tcl > $(COMBINER)/image_routed.log 2>&1
