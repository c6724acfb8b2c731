# Hand-off views of every level: frozen, after the kit update, after the
# release 1.1 metal ECO of the top and after the release 1.2 base-layer ECO
# of the top
#
# Included by the Makefile after the layout rules, whose variables it uses.
# Each level's views go to build/views/NAME, written from the routed DEF,
# each corner's timing view in a session of its own.

VIEWS := $(BUILD)/views
VIEW_FLOW := flow/common/views.tcl flow/common/checks.tcl $(TOOL_HOOKS)
FROZEN_RULES := $(VIEWS)/rules
ECO_RULES := $(BUILD)/kit

.PHONY: views views-eco views-metal-eco views-base-eco

# Extraction rules of the frozen kit: nominal as the kit gives them, and its
# capacitance times 1.12 and 0.88 at the max and min corners, as sign-off
# derives its slow and fast corners
$(FROZEN_RULES)/rcx.nom.rules: $(KIT)/rcx_patterns.rules
	@mkdir -p $(@D)
	cp $< $@
$(FROZEN_RULES)/rcx.max.rules: $(KIT)/rcx_patterns.rules flow/common/views_rules.tcl
	@mkdir -p $(@D)
	tclsh flow/common/views_rules.tcl $< 1.12 $@
$(FROZEN_RULES)/rcx.min.rules: $(KIT)/rcx_patterns.rules flow/common/views_rules.tcl
	@mkdir -p $(@D)
	tclsh flow/common/views_rules.tcl $< 0.88 $@

# $(call level_views,NAME,LEVEL,LAYOUT,RULES,PARTITION_VIEWS,CONSTRAINTS):
# rules for the views of one level from its layout folder. A top level reads
# the views of its partition from PARTITION_VIEWS. The constraints come
# from constraints/LEVEL unless CONSTRAINTS names another folder.
define level_views
$(1)_DIR := $(VIEWS)/$(1)
$(1)_CONSTRAINTS := $(or $(6),constraints/$(2))
$(1)_FILES := $$(addprefix $(VIEWS)/$(1)/$(2),.gds .lef .v _pg.v _min.spef _nom.spef _max.spef \
	_slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc)
$(1)_INPUTS := $(3)/final.def $(if $(5),$(5)/channel.lef $(5)/channel_slow.lib) $(VIEW_FLOW)
$(1)_SESSION := VIEW_LEVEL=$(2) VIEW_DIR=$(VIEWS)/$(1) VIEW_DEF=$(3)/final.def VIEW_PARTITION_DIR=$(5) \
	VIEW_CONSTRAINTS=$$($(1)_CONSTRAINTS)

$(VIEWS)/$(1)/$(2).gds: $(3)/$(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(2).v $(VIEWS)/$(1)/$(2)_pg.v &: $$($(1)_INPUTS) flow/common/views_netlist.tcl
	@mkdir -p $$(@D)
	$$($(1)_SESSION) $$(call lay_out,flow/common/views_netlist.tcl,$(VIEWS)/$(1)/netlist.log)

$(VIEWS)/$(1)/$(2)_%.spef: $(4)/rcx.%.rules $$($(1)_INPUTS) flow/common/views_parasitics.tcl
	@mkdir -p $$(@D)
	$$($(1)_SESSION) VIEW_RULES=$$< VIEW_SPEF=$$@ \
		$$(call lay_out,flow/common/views_parasitics.tcl,$(VIEWS)/$(1)/parasitics_$$*.log)

$(VIEWS)/$(1)/$(2)_%.sdc: $(VIEWS)/$(1)/$(2)_max.spef $$($(1)_CONSTRAINTS)/%.sdc constraints/$(2)/$(2).sdc \
	$$($(1)_INPUTS) flow/common/views_sdc.tcl
	$$($(1)_SESSION) VIEW_MODE=$$* VIEW_SPEF=$$< $$(call lay_out,flow/common/views_sdc.tcl,$(VIEWS)/$(1)/sdc_$$*.log)
endef

# $(call generated_abstract,NAME,LEVEL,PARTITION_VIEWS): the abstract and
# each corner's timing view, written from the level's own extraction at the
# matching corner
define generated_abstract
$(VIEWS)/$(1)/$(2).lef: $$($(1)_INPUTS) flow/common/views_abstract.tcl
	@mkdir -p $$(@D)
	$$($(1)_SESSION) $$(call lay_out,flow/common/views_abstract.tcl,$(VIEWS)/$(1)/abstract.log)

$(VIEWS)/$(1)/$(2)_slow.lib: $(VIEWS)/$(1)/$(2)_max.spef $(if $(3),$(3)/channel_slow.lib)
$(VIEWS)/$(1)/$(2)_typ.lib: $(VIEWS)/$(1)/$(2)_nom.spef $(if $(3),$(3)/channel_typ.lib)
$(VIEWS)/$(1)/$(2)_fast.lib: $(VIEWS)/$(1)/$(2)_min.spef $(if $(3),$(3)/channel_fast.lib)
$(VIEWS)/$(1)/$(2)_%.lib: $$($(1)_INPUTS) $$($(1)_CONSTRAINTS)/func.sdc constraints/$(2)/$(2).sdc flow/common/views_timing.tcl
	$$($(1)_SESSION) VIEW_CORNER=$$* VIEW_SPEF=$$(filter %.spef,$$^) \
		$$(call lay_out,flow/common/views_timing.tcl,$(VIEWS)/$(1)/timing_$$*.log)
endef

# Frozen partition: its abstract and timing views are the ones that the top
# level was built and signed off with
$(eval $(call level_views,channel,channel,$(CHANNEL),$(FROZEN_RULES),))
$(VIEWS)/channel/channel.lef: $(CHANNEL)/channel.lef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/channel/channel_%.lib: $(CHANNEL)/channel_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call level_views,combiner,combiner,$(COMBINER),$(FROZEN_RULES),$(VIEWS)/channel))
$(eval $(call generated_abstract,combiner,combiner,$(VIEWS)/channel))

# Kit-update ECO of both levels, extracted with the updated rules
$(eval $(call level_views,channel_eco,channel,$(BUILD)/channel_eco,$(ECO_RULES),))
$(eval $(call generated_abstract,channel_eco,channel,))
$(eval $(call level_views,combiner_eco,combiner,$(BUILD)/combiner_eco,$(ECO_RULES),$(VIEWS)/channel_eco))
$(eval $(call generated_abstract,combiner_eco,combiner,$(VIEWS)/channel_eco))

# Release 1.1 metal ECO of the top. The partition is unchanged, so the top
# reads the partition ECO's views.
$(eval $(call level_views,combiner_metal_eco,combiner,$(BUILD)/combiner_metal_eco,$(ECO_RULES),$(VIEWS)/channel_eco))
$(eval $(call generated_abstract,combiner_metal_eco,combiner,$(VIEWS)/channel_eco))

# Release 1.2 base-layer ECO of the top, over the same partition views
$(eval $(call level_views,combiner_base_eco,combiner,$(BUILD)/combiner_base_eco,$(ECO_RULES),$(VIEWS)/channel_eco))
$(eval $(call generated_abstract,combiner_base_eco,combiner,$(VIEWS)/channel_eco))

views: $(channel_FILES) $(combiner_FILES)
	@ls -l $^
views-eco: $(channel_eco_FILES) $(combiner_eco_FILES)
	@ls -l $^
views-metal-eco: $(combiner_metal_eco_FILES)
	@ls -l $^
views-base-eco: $(combiner_base_eco_FILES)
	@ls -l $^
