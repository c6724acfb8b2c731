# Release 2.0: the 111 MHz speed grade of both levels
#
# Included at the end of the Makefile, after eco.mk and phase_reset.mk,
# whose variables (the kit update, release 1.1's sources) it uses. The grade
# is a new implementation of both levels, from synthesis to GDS, with the
# released flow's stage scripts: its rules give them the grade's build
# folders, constraints, outline and the kit update's folder, and the
# grade's own steps come in at the flow's hooks. The released RTL stays as
# it is: the grade's changes are patches applied to a copy of release 1.1's
# sources.

GRADE := 111
GRADE_DIR := $(BUILD)/grade_$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/rtl/*.patch))
CHANNEL_111 := $(BUILD)/channel_$(GRADE)
COMBINER_111 := $(BUILD)/combiner_$(GRADE)
CHANNEL_111_SDC := $(wildcard constraints/channel_$(GRADE)/*.sdc) $(CHANNEL_SDC)
COMBINER_111_SDC := $(wildcard constraints/combiner_$(GRADE)/*.sdc) $(COMBINER_SDC)
GRADE_STEPS := $(wildcard flow/grade/*.tcl) flow/rect/steps.tcl flow/rect/layer_rc.tcl flow/eco/steps.tcl flow/eco/metal_steps.tcl flow/eco/base_steps.tcl
GRADE_CHANNEL_RTL = $(addprefix $(GRADE_SRC)/,$(CHANNEL_RTL))
GRADE_COMBINER_RTL = $(addprefix $(GRADE_SRC)/,$(COMBINER_RTL))

# The released band of each level, which keeps the released outline
CHANNEL_111_BAND_ROWS := 58
COMBINER_111_BAND_ROWS := 83

# Release 1.2's layouts, whose pins the grade keeps
CHANNEL_111_PINS := $(CHANNEL_ECO)/final.def
COMBINER_111_PINS := $(BUILD)/combiner_base_eco/final.def

# The flow's settings for each level of the grade
CHANNEL_111_ENV := FLOW_KIT=$(ECO_KIT) FLOW_BUILD=$(CHANNEL_111) FLOW_SDC=constraints/channel_$(GRADE)/func.sdc \
	FLOW_BAND_ROWS=$(CHANNEL_111_BAND_ROWS) FLOW_GRADE_STEPS=flow/grade FLOW_PINS_DEF=$(CHANNEL_111_PINS)
COMBINER_111_ENV := FLOW_KIT=$(ECO_KIT) FLOW_BUILD=$(COMBINER_111) FLOW_SDC=constraints/combiner_$(GRADE)/func.sdc \
	FLOW_BAND_ROWS=$(COMBINER_111_BAND_ROWS) FLOW_PARTITION_BUILD=$(CHANNEL_111) FLOW_GRADE_STEPS=flow/grade \
	FLOW_PINS_DEF=$(COMBINER_111_PINS)

LAYOUT_STAGES := floorplan pdn place resize detail cts route final

.PHONY: grade grade-src synth-channel-111 synth-combiner-111 abstract-channel-111 \
	$(addsuffix -channel-111,$(LAYOUT_STAGES)) $(addsuffix -combiner-111,floorplan pdn place resize cts route final)

grade: $(CHANNEL_111)/channel.gds abstract-channel-111 $(COMBINER_111)/combiner.gds

# Copy release 1.1's sources, then apply the grade's RTL patches in name
# order. The testbench and model stay as they are. The marker holds the
# sums of the copied files, so that synthesis reruns when a patch changes
# them.
grade-src: $(GRADE_DIR)/src.done
$(GRADE_DIR)/src.sum: $(PHASE_RESET_INPUTS) $(GRADE_PATCHES) FORCE
	$(sum_inputs)
$(GRADE_DIR)/src.done: $(GRADE_DIR)/src.sum
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model $(GRADE_SRC)/
	patch -s -p1 -d $(GRADE_SRC) < eco/phase_reset.patch
	for file in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$file || exit 1; done
	cd $(GRADE_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@)

# Synthesis of both levels at the grade's periods, without the banned masters
synth-channel-111: $(CHANNEL_111)/synth.v
synth-combiner-111: $(COMBINER_111)/synth.v

$(CHANNEL_111)/synth.sum: tools/synth.tcl $(GRADE_DIR)/src.done $(KIT_UPDATE) $(CHANNEL_111_SDC) FORCE
	$(sum_inputs)
$(CHANNEL_111)/synth.v: $(CHANNEL_111)/synth.sum
	FLOW_KIT=$(ECO_KIT) $(call synthesize,channel,$(CHANNEL_111),constraints/channel_$(GRADE)/func.sdc,,$(GRADE_CHANNEL_RTL))
	cat $(CHANNEL_111)/counts.txt

$(COMBINER_111)/synth.sum: tools/synth.tcl $(GRADE_DIR)/src.done $(KIT_UPDATE) $(COMBINER_111_SDC) FORCE
	$(sum_inputs)
$(COMBINER_111)/synth.v: $(COMBINER_111)/synth.sum
	FLOW_KIT=$(ECO_KIT) $(call synthesize,combiner,$(COMBINER_111),constraints/combiner_$(GRADE)/func.sdc,channel,$(GRADE_COMBINER_RTL))
	cat $(COMBINER_111)/counts.txt

# Layout stages of the partition, one database and DEF a stage, each from
# the one before
CHANNEL_111_FLOW := $(CHANNEL_FLOW) $(KIT_UPDATE) $(CHANNEL_111_SDC) $(GRADE_STEPS)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage)-channel-111: $(CHANNEL_111)/$(stage).odb))

$(CHANNEL_111)/floorplan.sum: $(CHANNEL_111)/synth.v $(CHANNEL_111_PINS) flow/channel/floorplan.tcl $(CHANNEL_111_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL_111)/pdn.sum: $(CHANNEL_111)/floorplan.odb flow/channel/pdn.tcl $(CHANNEL_111_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL_111)/place.sum: $(CHANNEL_111)/pdn.odb flow/channel/place.tcl $(CHANNEL_111_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL_111)/resize.sum: $(CHANNEL_111)/place.odb flow/channel/resize.tcl $(CHANNEL_111_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL_111)/detail.sum: $(CHANNEL_111)/resize.odb flow/channel/detail.tcl $(CHANNEL_111_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL_111)/cts.sum: $(CHANNEL_111)/detail.odb flow/channel/cts.tcl $(CHANNEL_111_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL_111)/route.sum: $(CHANNEL_111)/cts.odb flow/channel/route.tcl $(CHANNEL_111_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL_111)/final.sum: $(CHANNEL_111)/route.odb flow/channel/final.tcl $(CHANNEL_111_FLOW) FORCE
	$(sum_inputs)

$(CHANNEL_111)/%.odb: $(CHANNEL_111)/%.sum
	$(CHANNEL_111_ENV) $(call lay_out,flow/channel/$*.tcl,$(CHANNEL_111)/$*.log)

$(CHANNEL_111)/detail.v $(CHANNEL_111)/detail.def: $(CHANNEL_111)/detail.odb
$(CHANNEL_111)/final.def $(CHANNEL_111)/final.v $(CHANNEL_111)/final.spef: $(CHANNEL_111)/final.odb

$(CHANNEL_111)/gds.sum: $(CHANNEL_111)/final.def $(MERGE_INPUTS) FORCE
	$(merge_sum)
$(CHANNEL_111)/channel.gds: $(CHANNEL_111)/gds.sum
	$(call merge_gds,$(CHANNEL_111),$@)

# Abstract and timing views of the partition, one session a corner, each
# corner extracted with the kit update's rules of its RC corner
abstract-channel-111: $(CHANNEL_111)/channel.lef $(CHANNEL_111)/channel_slow.lib $(CHANNEL_111)/channel_typ.lib \
	$(CHANNEL_111)/channel_fast.lib

$(CHANNEL_111)/abstract.sum: $(CHANNEL_111)/final.odb flow/channel/abstract.tcl flow/channel/timing_view.tcl \
	$(CHANNEL_111_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL_111)/channel.lef: $(CHANNEL_111)/abstract.sum
	$(CHANNEL_111_ENV) $(call lay_out,flow/channel/abstract.tcl,$(CHANNEL_111)/abstract.log)
$(CHANNEL_111)/channel_%.lib: $(CHANNEL_111)/abstract.sum
	$(CHANNEL_111_ENV) VIEW_RULES=$(ECO_KIT)/rcx.$(ECO_RULES_$*).rules VIEW_CORNER=$* \
		$(call lay_out,flow/channel/timing_view.tcl,$(CHANNEL_111)/view_$*.log)

# Layout stages of the top level, with the grade's partition views
CHANNEL_111_VIEWS := $(CHANNEL_111)/channel.lef $(CHANNEL_111)/channel_slow.lib $(CHANNEL_111)/channel_fast.lib
COMBINER_111_FLOW := $(COMBINER_FLOW) $(KIT_UPDATE) $(COMBINER_111_SDC) $(GRADE_STEPS) $(CHANNEL_111_VIEWS)
$(foreach stage,floorplan pdn place resize cts route final,$(eval $(stage)-combiner-111: $(COMBINER_111)/$(stage).odb))

$(COMBINER_111)/floorplan.sum: $(COMBINER_111)/synth.v flow/combiner/floorplan.tcl $(COMBINER_111_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_111)/pdn.sum: $(COMBINER_111)/floorplan.odb flow/combiner/pdn.tcl $(COMBINER_111_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_111)/place.sum: $(COMBINER_111)/pdn.odb $(COMBINER_111_PINS) flow/combiner/place.tcl $(COMBINER_111_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_111)/resize.sum: $(COMBINER_111)/place.odb flow/combiner/resize.tcl $(COMBINER_111_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_111)/cts.sum: $(COMBINER_111)/resize.odb flow/combiner/cts.tcl $(COMBINER_111_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_111)/route.sum: $(COMBINER_111)/cts.odb flow/combiner/route.tcl $(COMBINER_111_FLOW) FORCE
	$(sum_inputs)
$(COMBINER_111)/final.sum: $(COMBINER_111)/route.odb flow/combiner/final.tcl $(COMBINER_111_FLOW) FORCE
	$(sum_inputs)

$(COMBINER_111)/%.odb: $(COMBINER_111)/%.sum
	$(COMBINER_111_ENV) $(call lay_out,flow/combiner/$*.tcl,$(COMBINER_111)/$*.log)

$(COMBINER_111)/place.def: $(COMBINER_111)/place.odb
$(COMBINER_111)/final.def $(COMBINER_111)/final.v $(COMBINER_111)/final.spef: $(COMBINER_111)/final.odb

$(COMBINER_111)/gds.sum: $(COMBINER_111)/final.def $(CHANNEL_111)/channel.lef $(CHANNEL_111)/channel.gds $(MERGE_INPUTS) FORCE
	$(merge_sum)
$(COMBINER_111)/combiner.gds: $(COMBINER_111)/gds.sum
	$(call merge_gds,$(COMBINER_111),$@,$(CHANNEL_111))

# Hand-off views of the grade's levels, extracted with the kit update's
# rules, with the grade's constraints
$(eval $(call level_views,channel_111,channel,$(CHANNEL_111),$(ECO_RULES),,constraints/channel_$(GRADE)))
$(eval $(call generated_abstract,channel_111,channel,))
$(eval $(call level_views,combiner_111,combiner,$(COMBINER_111),$(ECO_RULES),$(VIEWS)/channel_111,constraints/combiner_$(GRADE)))
$(eval $(call generated_abstract,combiner_111,combiner,$(VIEWS)/channel_111))

.PHONY: views-111
views-111: $(channel_111_FILES) $(combiner_111_FILES)
	@ls -l $^

# Pictures of the grade's routed levels
.PHONY: images-111
images-111: doc/images/channel_111_routed.png doc/images/combiner_111_routed.png
doc/images/channel_111_routed.png: $(CHANNEL_111)/final.odb flow/channel/image.tcl
	IMAGE_DEF=$(CHANNEL_111)/final.def IMAGE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/channel/image.tcl > $(CHANNEL_111)/image.log 2>&1
doc/images/combiner_111_routed.png: $(COMBINER_111)/final.odb $(CHANNEL_111)/channel.lef flow/combiner/image.tcl
	IMAGE_DEF=$(COMBINER_111)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=2400 IMAGE_PARTITION_LEF=$(CHANNEL_111)/channel.lef \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/combiner/image.tcl > $(COMBINER_111)/image.log 2>&1

# Tables of the grade's spare groups for the integration notes
.PHONY: spare-table-111
spare-table-111: doc/spare_groups_channel_111.csv doc/spare_groups_combiner_111.csv
doc/spare_groups_channel_111.csv: $(CHANNEL_111)/final.def scripts/spare_groups.py
	python3 scripts/spare_groups.py $< $@
doc/spare_groups_combiner_111.csv: $(COMBINER_111)/final.def scripts/spare_groups.py
	python3 scripts/spare_groups.py $< $@
