# Kit update and the ECO of both levels
#
# Included at the end of the Makefile, after the layout rules of both
# levels, whose variables and sum_inputs it uses.

ECO_KIT := $(BUILD)/kit
BANNED_CHECK := scripts/count_banned.sh $(ECO_KIT)/banned.txt

.PHONY: kit kit-proof kit-proof-fault banned-fault

# Kit update: the banned masters, the layer RC and the extraction rules of
# each RC corner, derived from the installed kit
KIT_UPDATE := $(ECO_KIT)/banned.txt $(ECO_KIT)/layer_rc.tcl $(ECO_KIT)/rcx.max.rules $(ECO_KIT)/rcx.nom.rules \
	$(ECO_KIT)/rcx.min.rules
kit: $(KIT_UPDATE)

$(ECO_KIT)/kit.sum: scripts/kit_update.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/lef/sg13g2_stdcell.lef FORCE
	$(sum_inputs)
$(KIT_UPDATE) &: $(ECO_KIT)/kit.sum
	tclsh scripts/kit_update.tcl $(ECO_KIT)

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
