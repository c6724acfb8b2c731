# Kit update and the ECO of both levels
#
# Included at the end of the Makefile, after the layout rules of both
# levels, whose variables and sum_inputs it uses.

ECO_KIT := $(BUILD)/kit
CHANNEL_ECO := $(BUILD)/channel_eco
COMBINER_ECO := $(BUILD)/combiner_eco
ECO_FLOW := flow/eco/steps.tcl
BANNED_CHECK := scripts/count_banned.sh $(ECO_KIT)/banned.txt

.PHONY: kit kit-proof kit-proof-fault eco eco-channel eco-combiner abstract-channel-eco banned banned-fault

eco: eco-channel eco-combiner

# Kit update: the banned masters, the layer RC and the extraction rules of
# each RC corner, derived from the installed kit
KIT_UPDATE := $(ECO_KIT)/banned.txt $(ECO_KIT)/layer_rc.tcl $(ECO_KIT)/rcx.max.rules $(ECO_KIT)/rcx.nom.rules \
	$(ECO_KIT)/rcx.min.rules
kit: $(KIT_UPDATE)

$(ECO_KIT)/kit.sum: scripts/kit_update.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/lef/sg13g2_stdcell.lef FORCE
	$(sum_inputs)
$(KIT_UPDATE) &: $(ECO_KIT)/kit.sum
	tclsh scripts/kit_update.tcl $(ECO_KIT)

# Partition ECO on the frozen routed partition
$(CHANNEL_ECO)/final.sum: $(CHANNEL)/final.odb $(KIT_UPDATE) flow/channel/eco.tcl $(ECO_FLOW) $(CHANNEL_FLOW) \
	$(CHANNEL_SDC) FORCE
	$(sum_inputs)
$(CHANNEL_ECO)/final.odb: $(CHANNEL_ECO)/final.sum
	$(call lay_out,flow/channel/eco.tcl,$(CHANNEL_ECO)/eco.log)
	grep -h "^split\|^swapped\|^destroyed\|^timed" $(CHANNEL_ECO)/eco.log
$(CHANNEL_ECO)/final.def $(CHANNEL_ECO)/final.v $(CHANNEL_ECO)/final.spef: $(CHANNEL_ECO)/final.odb

$(CHANNEL_ECO)/gds.sum: $(CHANNEL_ECO)/final.def $(MERGE_INPUTS) FORCE
	$(merge_sum)
$(CHANNEL_ECO)/channel.gds: $(CHANNEL_ECO)/gds.sum
	$(call merge_gds,$(CHANNEL_ECO),$@)

# Abstract and timing views of the partition after the ECO, one session a
# corner, each corner timed with its own extraction rules
abstract-channel-eco: $(CHANNEL_ECO)/channel.lef $(CHANNEL_ECO)/channel_slow.lib $(CHANNEL_ECO)/channel_typ.lib \
	$(CHANNEL_ECO)/channel_fast.lib
ECO_RULES_slow := max
ECO_RULES_typ := nom
ECO_RULES_fast := min

$(CHANNEL_ECO)/abstract.sum: $(CHANNEL_ECO)/final.odb $(KIT_UPDATE) flow/channel/abstract.tcl flow/channel/timing_view.tcl \
	$(CHANNEL_FLOW) $(CHANNEL_SDC) FORCE
	$(sum_inputs)
$(CHANNEL_ECO)/channel.lef: $(CHANNEL_ECO)/abstract.sum
	VIEW_BUILD=$(CHANNEL_ECO) $(call lay_out,flow/channel/abstract.tcl,$(CHANNEL_ECO)/abstract.log)
$(CHANNEL_ECO)/channel_%.lib: $(CHANNEL_ECO)/abstract.sum
	VIEW_BUILD=$(CHANNEL_ECO) VIEW_RULES=$(ECO_KIT)/rcx.$(ECO_RULES_$*).rules VIEW_CORNER=$* \
		$(call lay_out,flow/channel/timing_view.tcl,$(CHANNEL_ECO)/view_$*.log)

eco-channel: $(CHANNEL_ECO)/channel.gds abstract-channel-eco
	$(BANNED_CHECK) $(CHANNEL_ECO)/final.v

# No banned master in the final netlist of either level after the ECO
banned: $(ECO_KIT)/banned.txt $(CHANNEL_ECO)/final.v $(COMBINER_ECO)/final.v
	$(BANNED_CHECK) $(CHANNEL_ECO)/final.v $(COMBINER_ECO)/final.v

# The count must fail on the frozen partition, which still holds the banned
# cells
banned-fault: $(ECO_KIT)/banned.txt $(CHANNEL)/final.v
	@if $(BANNED_CHECK) $(CHANNEL)/final.v > $(ECO_KIT)/banned_fault.log; then \
		echo "the count passed the frozen partition, so it misses the banned cells"; exit 1; fi
	@grep "^FAIL banned cells" $(ECO_KIT)/banned_fault.log

# Wire capacitance of the derived nominal rules against the kit's own, on
# the frozen partition: a net on Metal1 to Metal4 gains 12%, a net on the
# upper metals about nothing
KIT_PROOF := $(ECO_KIT)/proof
extract_with = EXTRACT_DB=$(CHANNEL)/final.odb EXTRACT_RULES=$(1) EXTRACT_SPEF=$(2) \
	$(call lay_out,scripts/extract_rules.tcl,$(2:.spef=.log))

kit-proof: $(CHANNEL)/final.odb $(KIT_UPDATE) scripts/extract_rules.tcl scripts/compare_rules.py
	@mkdir -p $(KIT_PROOF)
	$(call extract_with,$(KIT)/rcx_patterns.rules,$(KIT_PROOF)/kit.spef)
	$(call extract_with,$(ECO_KIT)/rcx.nom.rules,$(KIT_PROOF)/nom.spef)
	python3 scripts/compare_rules.py $(CHANNEL)/final.def $(KIT_PROOF)/kit.spef $(KIT_PROOF)/nom.spef

# The comparison must fail on the kit's rules against themselves
kit-proof-fault: $(CHANNEL)/final.odb scripts/extract_rules.tcl scripts/compare_rules.py
	@mkdir -p $(KIT_PROOF)
	$(call extract_with,$(KIT)/rcx_patterns.rules,$(KIT_PROOF)/kit.spef)
	@if python3 scripts/compare_rules.py $(CHANNEL)/final.def $(KIT_PROOF)/kit.spef $(KIT_PROOF)/kit.spef \
		> $(KIT_PROOF)/fault.log; then echo "the comparison passed unchanged rules"; exit 1; fi
	@grep "^FAIL" $(KIT_PROOF)/fault.log

# Top-level ECO on the frozen routed top, with the partition's views after
# its ECO
COMBINER_ECO_VIEWS := $(CHANNEL_ECO)/channel.lef $(CHANNEL_ECO)/channel_slow.lib $(CHANNEL_ECO)/channel_fast.lib

$(COMBINER_ECO)/final.sum: $(COMBINER)/final.odb $(COMBINER_ECO_VIEWS) $(KIT_UPDATE) flow/combiner/eco.tcl flow/combiner/eco_setup.tcl \
	$(ECO_FLOW) \
	$(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER_ECO)/final.odb: $(COMBINER_ECO)/final.sum
	$(call lay_out,flow/combiner/eco.tcl,$(COMBINER_ECO)/eco.log)
	grep -h "^split\|^swapped\|^destroyed\|^timed" $(COMBINER_ECO)/eco.log
$(COMBINER_ECO)/final.def $(COMBINER_ECO)/final.v $(COMBINER_ECO)/final.spef: $(COMBINER_ECO)/final.odb

$(COMBINER_ECO)/gds.sum: $(COMBINER_ECO)/final.def $(CHANNEL_ECO)/channel.lef $(CHANNEL_ECO)/channel.gds $(MERGE_INPUTS) FORCE
	$(merge_sum)
$(COMBINER_ECO)/combiner.gds: $(COMBINER_ECO)/gds.sum
	$(call merge_gds,$(COMBINER_ECO),$@,$(CHANNEL_ECO))

eco-combiner: $(COMBINER_ECO)/combiner.gds
	$(BANNED_CHECK) $(COMBINER_ECO)/final.v
