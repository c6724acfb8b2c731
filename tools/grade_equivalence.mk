# Equivalence of the L block's new implementations with their RTL

# Each netlist is proved against its derivative's sources with the hints of
# its own synthesis. The partition's job holds scan_en at 0. The top's job
# holds scan_en and test_mode at 0, compares the four partitions at their
# pins and needs control_rule off for its two clocks.

# Each proof must fail on a copy of its netlist in which the gate before one
# register's data pin has another function, and must name that register's
# flop as the place to mend.
# $(call grade_equivalence_fault,LEVEL,OUT_DIR,NETLIST,SOURCES,STAGES,REGISTER)
define grade_equivalence_fault
	@rm -rf $(2)
	@mkdir -p $(2)
	@tclsh tests/faults/register_driver_swapped.tcl $(3) $(2)/netlist.v '$(6)'
	@status=0; $(call equivalence,$(1),$(2)/proof,$(2)/netlist.v,$(4),$(5)) > $(2)/proof.log 2>&1 || status=$$?; \
		grep -E "Verdict|diagnosis: suspect" $(2)/proof.log; \
		if [ $$status -eq 0 ]; then echo "the proof passed the changed gate, so it misses the fault"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "the proof gave no difference on the changed gate (exit $$status)"; exit 1; fi
	@grep -qF 'diagnosis: suspect: $(6)$$_DFF' $(2)/proof.log \
		|| { echo "the proof did not point at $(6)"; exit 1; }
	@echo "the proof failed at $(6), as it must"
endef

FAULT_INPUTS := tests/faults/register_driver_swapped.tcl

# $(call derivative_equivalence,NAME,SUFFIX,SOURCES,CHANNEL_FAULT,CHANNEL_FINAL_FAULT,COMBINER_FAULT)
# proves the placed and routed partition and the routed top of the levels
# CHANNEL_NAME and COMBINER_NAME of derivative.mk equal to the sources in
# SOURCES/src, each with its fault on the register that the last three
# arguments name
define derivative_equivalence
EQUIVALENCE_$(1)_INPUTS := tools/eqcheck.sh $(3)/src.done
EQUIVALENCE_$(1)_CHANNEL_RTL = $$(addprefix $(3)/src/,$$(CHANNEL_RTL))
EQUIVALENCE_$(1)_COMBINER_RTL = --blackbox channel $$(addprefix $(3)/src/,$$(COMBINER_RTL))

.PHONY: equivalence-$(2) equivalence-channel-$(2) equivalence-channel-$(2)-final equivalence-combiner-$(2) \
	equivalence-$(2)-fault equivalence-channel-$(2)-fault equivalence-channel-$(2)-final-fault equivalence-combiner-$(2)-fault

equivalence-$(2): equivalence-channel-$(2) equivalence-channel-$(2)-final equivalence-combiner-$(2)
equivalence-$(2)-fault: equivalence-channel-$(2)-fault equivalence-channel-$(2)-final-fault equivalence-combiner-$(2)-fault

# Placed partition, the last netlist of the flow through global placement
equivalence-channel-$(2): $$(CHANNEL_$(1))/detail.v $$(EQUIVALENCE_$(1)_INPUTS) tools/channel.eqcheck.yaml
	$$(call equivalence,channel,$$(CHANNEL_$(1))/equivalence,$$(CHANNEL_$(1))/detail.v,$$(EQUIVALENCE_$(1)_CHANNEL_RTL),$$(CHANNEL_$(1))/stages)

# Routed partition; its fill and decap cells have no function and are dropped
equivalence-channel-$(2)-final: $$(CHANNEL_$(1))/final.v $$(EQUIVALENCE_$(1)_INPUTS) tools/channel.eqcheck.yaml
	$$(call equivalence,channel,$$(CHANNEL_$(1))/equivalence_final,$$(CHANNEL_$(1))/final.v,$$(EQUIVALENCE_$(1)_CHANNEL_RTL),$$(CHANNEL_$(1))/stages)

# Routed top level
equivalence-combiner-$(2): $$(COMBINER_$(1))/final.v $$(EQUIVALENCE_$(1)_INPUTS) tools/combiner.eqcheck.yaml
	$$(call equivalence,combiner,$$(COMBINER_$(1))/equivalence,$$(COMBINER_$(1))/final.v,$$(EQUIVALENCE_$(1)_COMBINER_RTL),$$(COMBINER_$(1))/stages)

equivalence-channel-$(2)-fault: $$(CHANNEL_$(1))/detail.v $$(EQUIVALENCE_$(1)_INPUTS) tools/channel.eqcheck.yaml $$(FAULT_INPUTS)
	$$(call grade_equivalence_fault,channel,$$(CHANNEL_$(1))/equivalence_fault,$$(CHANNEL_$(1))/detail.v,$$(EQUIVALENCE_$(1)_CHANNEL_RTL),$$(CHANNEL_$(1))/stages,$(4))

equivalence-channel-$(2)-final-fault: $$(CHANNEL_$(1))/final.v $$(EQUIVALENCE_$(1)_INPUTS) tools/channel.eqcheck.yaml $$(FAULT_INPUTS)
	$$(call grade_equivalence_fault,channel,$$(CHANNEL_$(1))/equivalence_final_fault,$$(CHANNEL_$(1))/final.v,$$(EQUIVALENCE_$(1)_CHANNEL_RTL),$$(CHANNEL_$(1))/stages,$(5))

equivalence-combiner-$(2)-fault: $$(COMBINER_$(1))/final.v $$(EQUIVALENCE_$(1)_INPUTS) tools/combiner.eqcheck.yaml $$(FAULT_INPUTS)
	$$(call grade_equivalence_fault,combiner,$$(COMBINER_$(1))/equivalence_fault,$$(COMBINER_$(1))/final.v,$$(EQUIVALENCE_$(1)_COMBINER_RTL),$$(COMBINER_$(1))/stages,$(6))
endef

# Release 2.0: the 111 MHz grade, whose faults change the gate before one
# product bit of a multiplier
$(eval $(call derivative_equivalence,111,$(GRADE),$(GRADE_DIR),u_reference.u_multiply.real_real[20],u_rotation.u_multiply.imag_real[24],u_multiplier.high_rr[10]))

# The grade's multipliers are written out in its RTL patches. A proof of its
# netlists against release 1.1's sources, where they are product operators,
# shows that the patches keep release 1.1's function.
RELEASE_11_INPUTS := tools/eqcheck.sh $(PHASE_RESET)/src.done
RELEASE_11_CHANNEL_RTL = $(addprefix $(PHASE_RESET_SRC)/,$(CHANNEL_RTL))
RELEASE_11_COMBINER_BOXED_RTL = --blackbox channel $(addprefix $(PHASE_RESET_SRC)/,$(COMBINER_RTL))

.PHONY: equivalence-channel-111-release equivalence-combiner-111-release equivalence-channel-111-release-fault \
	equivalence-combiner-111-release-fault

equivalence-111: equivalence-channel-111-release equivalence-combiner-111-release
equivalence-111-fault: equivalence-channel-111-release-fault equivalence-combiner-111-release-fault

# Placed partition and routed top against release 1.1's sources
equivalence-channel-111-release: $(CHANNEL_111)/detail.v $(RELEASE_11_INPUTS) tools/channel.eqcheck.yaml
	$(call equivalence,channel,$(CHANNEL_111)/equivalence_release,$(CHANNEL_111)/detail.v,$(RELEASE_11_CHANNEL_RTL),$(CHANNEL_111)/stages)

equivalence-combiner-111-release: $(COMBINER_111)/final.v $(RELEASE_11_INPUTS) tools/combiner.eqcheck.yaml
	$(call equivalence,combiner,$(COMBINER_111)/equivalence_release,$(COMBINER_111)/final.v,$(RELEASE_11_COMBINER_BOXED_RTL),$(COMBINER_111)/stages)

equivalence-channel-111-release-fault: $(CHANNEL_111)/detail.v $(RELEASE_11_INPUTS) tools/channel.eqcheck.yaml $(FAULT_INPUTS)
	$(call grade_equivalence_fault,channel,$(CHANNEL_111)/equivalence_release_fault,$(CHANNEL_111)/detail.v,$(RELEASE_11_CHANNEL_RTL),$(CHANNEL_111)/stages,u_reference.u_multiply.imag_imag[28])

equivalence-combiner-111-release-fault: $(COMBINER_111)/final.v $(RELEASE_11_INPUTS) tools/combiner.eqcheck.yaml $(FAULT_INPUTS)
	$(call grade_equivalence_fault,combiner,$(COMBINER_111)/equivalence_release_fault,$(COMBINER_111)/final.v,$(RELEASE_11_COMBINER_BOXED_RTL),$(COMBINER_111)/stages,u_multiplier.low_ii[12])
