# Top-level layout and the partition's abstract
#
# Included at the end of the Makefile, after the channel partition's rules,
# whose variables and sum_inputs it uses.

COMBINER_FLOW := flow/combiner/setup.tcl $(wildcard flow/common/*.tcl) $(TOOL_HOOKS)
PARTITION_VIEWS := $(CHANNEL)/channel.lef $(CHANNEL)/channel_slow.lib

.PHONY: abstract-channel floorplan-combiner pdn-combiner place-combiner image-combiner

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

$(COMBINER)/floorplan.sum: $(COMBINER)/synth.v $(PARTITION_VIEWS) flow/combiner/floorplan.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER)/pdn.sum: $(COMBINER)/floorplan.odb $(PARTITION_VIEWS) flow/combiner/pdn.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER)/place.sum: $(COMBINER)/pdn.odb $(PARTITION_VIEWS) flow/combiner/place.tcl $(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)

$(COMBINER)/%.odb: $(COMBINER)/%.sum
	$(call lay_out,flow/combiner/$*.tcl,$(COMBINER)/$*.log)

$(COMBINER)/place.def: $(COMBINER)/place.odb

# Picture of the placed top level
image-combiner: doc/images/combiner_placed.png
doc/images/combiner_placed.png: $(COMBINER)/place.def $(PARTITION_VIEWS) flow/combiner/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/combiner/image.tcl > $(COMBINER)/image.log 2>&1
