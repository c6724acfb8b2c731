# New implementations of the L block's two levels
#
# Included by grade.mk and lp.mk, after eco.mk and phase_reset.mk, whose
# variables (the kit update, release 1.2's layouts) it uses. A derivative
# is built from synthesis to GDS with the released flow's stage scripts:
# its rules give them the derivative's build folders, constraints, sources
# and the kit update's folder, and its own steps come in at the flow's hooks.
# Every derivative keeps release 1.2's outline, pins and SRAM places.
#
# $(call derivative_levels,NAME,SUFFIX,SOURCES,CHANNEL_SDC,COMBINER_SDC,STEPS)
# defines CHANNEL_NAME and COMBINER_NAME in build/channel_SUFFIX and
# build/combiner_SUFFIX, with targets such as synth-channel-SUFFIX, from the
# patched sources in SOURCES/src, the constraint folders of each level and
# the folder of own steps.

LAYOUT_STAGES := floorplan pdn place resize detail cts route final

# The released band of each level, which keeps the released outline
L_CHANNEL_BAND_ROWS := 58
L_COMBINER_BAND_ROWS := 83

define derivative_levels
CHANNEL_$(1) := $(BUILD)/channel_$(2)
COMBINER_$(1) := $(BUILD)/combiner_$(2)
CHANNEL_$(1)_SDC := $$(wildcard $(4)/*.sdc) $$(CHANNEL_SDC)
COMBINER_$(1)_SDC := $$(wildcard $(5)/*.sdc) $$(COMBINER_SDC)

# Release 1.2's layouts, whose pins the derivative keeps
CHANNEL_$(1)_PINS := $$(CHANNEL_ECO)/final.def
COMBINER_$(1)_PINS := $(BUILD)/combiner_base_eco/final.def

# The flow's settings for each level
CHANNEL_$(1)_ENV := FLOW_KIT=$$(ECO_KIT) FLOW_BUILD=$$(CHANNEL_$(1)) FLOW_SDC=$(4)/func.sdc \
	FLOW_BAND_ROWS=$$(L_CHANNEL_BAND_ROWS) FLOW_GRADE_STEPS=$(6) FLOW_PINS_DEF=$$(CHANNEL_$(1)_PINS)
COMBINER_$(1)_ENV := FLOW_KIT=$$(ECO_KIT) FLOW_BUILD=$$(COMBINER_$(1)) FLOW_SDC=$(5)/func.sdc \
	FLOW_BAND_ROWS=$$(L_COMBINER_BAND_ROWS) FLOW_PARTITION_BUILD=$$(CHANNEL_$(1)) FLOW_GRADE_STEPS=$(6) \
	FLOW_PINS_DEF=$$(COMBINER_$(1)_PINS)

.PHONY: synth-channel-$(2) synth-combiner-$(2) abstract-channel-$(2) images-$(2) spare-table-$(2) \
	$$(addsuffix -channel-$(2),$$(LAYOUT_STAGES)) $$(addsuffix -combiner-$(2),floorplan pdn place resize cts route final)

# Synthesis of both levels, without the banned masters
synth-channel-$(2): $$(CHANNEL_$(1))/synth.v
synth-combiner-$(2): $$(COMBINER_$(1))/synth.v

$$(CHANNEL_$(1))/synth.sum: tools/synth.tcl $(3)/src.done $$(KIT_UPDATE) $$(CHANNEL_$(1)_SDC) FORCE
	$$(sum_inputs)
$$(CHANNEL_$(1))/synth.v: $$(CHANNEL_$(1))/synth.sum
	FLOW_KIT=$$(ECO_KIT) $$(call synthesize,channel,$$(CHANNEL_$(1)),$(4)/func.sdc,,$$(addprefix $(3)/src/,$$(CHANNEL_RTL)))
	cat $$(CHANNEL_$(1))/counts.txt

$$(COMBINER_$(1))/synth.sum: tools/synth.tcl $(3)/src.done $$(KIT_UPDATE) $$(COMBINER_$(1)_SDC) FORCE
	$$(sum_inputs)
$$(COMBINER_$(1))/synth.v: $$(COMBINER_$(1))/synth.sum
	FLOW_KIT=$$(ECO_KIT) $$(call synthesize,combiner,$$(COMBINER_$(1)),$(5)/func.sdc,channel,$$(addprefix $(3)/src/,$$(COMBINER_RTL)))
	cat $$(COMBINER_$(1))/counts.txt

# Layout stages of the partition, one database and DEF a stage, each from
# the one before
CHANNEL_$(1)_FLOW := $$(CHANNEL_FLOW) $$(KIT_UPDATE) $$(CHANNEL_$(1)_SDC) $$(GRADE_STEPS) $$(wildcard $(6)/*.tcl)
$$(foreach stage,$$(LAYOUT_STAGES),$$(eval $$(stage)-channel-$(2): $$(CHANNEL_$(1))/$$(stage).odb))

$$(CHANNEL_$(1))/floorplan.sum: $$(CHANNEL_$(1))/synth.v $$(CHANNEL_$(1)_PINS) flow/channel/floorplan.tcl $$(CHANNEL_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(CHANNEL_$(1))/pdn.sum: $$(CHANNEL_$(1))/floorplan.odb flow/channel/pdn.tcl $$(CHANNEL_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(CHANNEL_$(1))/place.sum: $$(CHANNEL_$(1))/pdn.odb flow/channel/place.tcl $$(CHANNEL_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(CHANNEL_$(1))/resize.sum: $$(CHANNEL_$(1))/place.odb flow/channel/resize.tcl $$(CHANNEL_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(CHANNEL_$(1))/detail.sum: $$(CHANNEL_$(1))/resize.odb flow/channel/detail.tcl $$(CHANNEL_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(CHANNEL_$(1))/cts.sum: $$(CHANNEL_$(1))/detail.odb flow/channel/cts.tcl $$(CHANNEL_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(CHANNEL_$(1))/route.sum: $$(CHANNEL_$(1))/cts.odb flow/channel/route.tcl $$(CHANNEL_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(CHANNEL_$(1))/final.sum: $$(CHANNEL_$(1))/route.odb flow/channel/final.tcl $$(CHANNEL_$(1)_FLOW) FORCE
	$$(sum_inputs)

$$(CHANNEL_$(1))/%.odb: $$(CHANNEL_$(1))/%.sum
	$$(CHANNEL_$(1)_ENV) $$(call lay_out,flow/channel/$$*.tcl,$$(CHANNEL_$(1))/$$*.log)

$$(CHANNEL_$(1))/detail.v $$(CHANNEL_$(1))/detail.def: $$(CHANNEL_$(1))/detail.odb
$$(CHANNEL_$(1))/final.def $$(CHANNEL_$(1))/final.v $$(CHANNEL_$(1))/final.spef: $$(CHANNEL_$(1))/final.odb

$$(CHANNEL_$(1))/gds.sum: $$(CHANNEL_$(1))/final.def $$(MERGE_INPUTS) FORCE
	$$(merge_sum)
$$(CHANNEL_$(1))/channel.gds: $$(CHANNEL_$(1))/gds.sum
	$$(call merge_gds,$$(CHANNEL_$(1)),$$@)

# Abstract and timing views of the partition, one session a corner, each
# corner extracted with the kit update's rules of its RC corner
abstract-channel-$(2): $$(CHANNEL_$(1))/channel.lef $$(CHANNEL_$(1))/channel_slow.lib $$(CHANNEL_$(1))/channel_typ.lib \
	$$(CHANNEL_$(1))/channel_fast.lib

$$(CHANNEL_$(1))/abstract.sum: $$(CHANNEL_$(1))/final.odb flow/channel/abstract.tcl flow/channel/timing_view.tcl \
	$$(CHANNEL_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(CHANNEL_$(1))/channel.lef: $$(CHANNEL_$(1))/abstract.sum
	$$(CHANNEL_$(1)_ENV) $$(call lay_out,flow/channel/abstract.tcl,$$(CHANNEL_$(1))/abstract.log)
$$(CHANNEL_$(1))/channel_%.lib: $$(CHANNEL_$(1))/abstract.sum
	$$(CHANNEL_$(1)_ENV) VIEW_RULES=$$(ECO_KIT)/rcx.$$(ECO_RULES_$$*).rules VIEW_CORNER=$$* \
		$$(call lay_out,flow/channel/timing_view.tcl,$$(CHANNEL_$(1))/view_$$*.log)

# Layout stages of the top level, with the derivative's partition views
CHANNEL_$(1)_VIEWS := $$(CHANNEL_$(1))/channel.lef $$(CHANNEL_$(1))/channel_slow.lib $$(CHANNEL_$(1))/channel_fast.lib
COMBINER_$(1)_FLOW := $$(COMBINER_FLOW) $$(KIT_UPDATE) $$(COMBINER_$(1)_SDC) $$(GRADE_STEPS) $$(wildcard $(6)/*.tcl) $$(CHANNEL_$(1)_VIEWS)
$$(foreach stage,floorplan pdn place resize cts route final,$$(eval $$(stage)-combiner-$(2): $$(COMBINER_$(1))/$$(stage).odb))

$$(COMBINER_$(1))/floorplan.sum: $$(COMBINER_$(1))/synth.v flow/combiner/floorplan.tcl $$(COMBINER_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(COMBINER_$(1))/pdn.sum: $$(COMBINER_$(1))/floorplan.odb flow/combiner/pdn.tcl $$(COMBINER_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(COMBINER_$(1))/place.sum: $$(COMBINER_$(1))/pdn.odb $$(COMBINER_$(1)_PINS) flow/combiner/place.tcl $$(COMBINER_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(COMBINER_$(1))/resize.sum: $$(COMBINER_$(1))/place.odb flow/combiner/resize.tcl $$(COMBINER_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(COMBINER_$(1))/cts.sum: $$(COMBINER_$(1))/resize.odb flow/combiner/cts.tcl $$(COMBINER_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(COMBINER_$(1))/route.sum: $$(COMBINER_$(1))/cts.odb flow/combiner/route.tcl $$(COMBINER_$(1)_FLOW) FORCE
	$$(sum_inputs)
$$(COMBINER_$(1))/final.sum: $$(COMBINER_$(1))/route.odb flow/combiner/final.tcl $$(COMBINER_$(1)_FLOW) FORCE
	$$(sum_inputs)

$$(COMBINER_$(1))/%.odb: $$(COMBINER_$(1))/%.sum
	$$(COMBINER_$(1)_ENV) $$(call lay_out,flow/combiner/$$*.tcl,$$(COMBINER_$(1))/$$*.log)

$$(COMBINER_$(1))/place.def: $$(COMBINER_$(1))/place.odb
$$(COMBINER_$(1))/final.def $$(COMBINER_$(1))/final.v $$(COMBINER_$(1))/final.spef: $$(COMBINER_$(1))/final.odb

$$(COMBINER_$(1))/gds.sum: $$(COMBINER_$(1))/final.def $$(CHANNEL_$(1))/channel.lef $$(CHANNEL_$(1))/channel.gds $$(MERGE_INPUTS) FORCE
	$$(merge_sum)
$$(COMBINER_$(1))/combiner.gds: $$(COMBINER_$(1))/gds.sum
	$$(call merge_gds,$$(COMBINER_$(1)),$$@,$$(CHANNEL_$(1)))

# Hand-off views, extracted with the kit update's rules
$$(eval $$(call level_views,channel_$(2),channel,$$(CHANNEL_$(1)),$$(ECO_RULES),,$(4)))
$$(eval $$(call generated_abstract,channel_$(2),channel,))
$$(eval $$(call level_views,combiner_$(2),combiner,$$(COMBINER_$(1)),$$(ECO_RULES),$$(VIEWS)/channel_$(2),$(5)))
$$(eval $$(call generated_abstract,combiner_$(2),combiner,$$(VIEWS)/channel_$(2)))

# Pictures of the routed levels
images-$(2): doc/images/channel_$(2)_routed.png doc/images/combiner_$(2)_routed.png
doc/images/channel_$(2)_routed.png: $$(CHANNEL_$(1))/final.odb flow/channel/image.tcl
	IMAGE_DEF=$$(CHANNEL_$(1))/final.def IMAGE_FILE=$$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/channel/image.tcl > $$(CHANNEL_$(1))/image.log 2>&1
doc/images/combiner_$(2)_routed.png: $$(COMBINER_$(1))/final.odb $$(CHANNEL_$(1))/channel.lef flow/combiner/image.tcl
	IMAGE_DEF=$$(COMBINER_$(1))/final.def IMAGE_FILE=$$@ IMAGE_WIDTH=2400 IMAGE_PARTITION_LEF=$$(CHANNEL_$(1))/channel.lef \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/combiner/image.tcl > $$(COMBINER_$(1))/image.log 2>&1

# Tables of the spare groups for the integration notes
spare-table-$(2): doc/spare_groups_channel_$(2).csv doc/spare_groups_combiner_$(2).csv
doc/spare_groups_channel_$(2).csv: $$(CHANNEL_$(1))/final.def scripts/spare_groups.py
	python3 scripts/spare_groups.py $$< $$@
doc/spare_groups_combiner_$(2).csv: $$(COMBINER_$(1))/final.def scripts/spare_groups.py
	python3 scripts/spare_groups.py $$< $$@

endef
