# Release 2.0 equivalence with the RTL

# Each netlist is proved against the grade's sources with the hints of its
# own synthesis. The partition's job holds scan_en at 0. The top's job holds
# scan_en and test_mode at 0, compares the four partitions at their pins
# and needs control_rule off for its two clocks.
GRADE_EQUIVALENCE_INPUTS := tools/eqcheck.sh $(GRADE_DIR)/src.done
GRADE_COMBINER_BOXED_RTL = --blackbox channel $(GRADE_COMBINER_RTL)

# The grade's multipliers are written out in its RTL patches. A proof of its
# netlists against release 1.1's sources, where they are product operators,
# shows that the patches keep release 1.1's function.
RELEASE_11_INPUTS := tools/eqcheck.sh $(PHASE_RESET)/src.done
RELEASE_11_CHANNEL_RTL = $(addprefix $(PHASE_RESET_SRC)/,$(CHANNEL_RTL))
RELEASE_11_COMBINER_BOXED_RTL = --blackbox channel $(addprefix $(PHASE_RESET_SRC)/,$(COMBINER_RTL))

.PHONY: equivalence-111 equivalence-channel-111 equivalence-channel-111-final equivalence-combiner-111 \
	equivalence-channel-111-release equivalence-combiner-111-release \
	equivalence-111-fault equivalence-channel-111-fault equivalence-channel-111-final-fault equivalence-combiner-111-fault \
	equivalence-channel-111-release-fault equivalence-combiner-111-release-fault

equivalence-111: equivalence-channel-111 equivalence-channel-111-final equivalence-combiner-111 \
	equivalence-channel-111-release equivalence-combiner-111-release
equivalence-111-fault: equivalence-channel-111-fault equivalence-channel-111-final-fault equivalence-combiner-111-fault \
	equivalence-channel-111-release-fault equivalence-combiner-111-release-fault

# Placed partition, the last netlist of the flow through global placement
equivalence-channel-111: $(CHANNEL_111)/detail.v $(GRADE_EQUIVALENCE_INPUTS) tools/channel.eqcheck.yaml
	$(call equivalence,channel,$(CHANNEL_111)/equivalence,$(CHANNEL_111)/detail.v,$(GRADE_CHANNEL_RTL),$(CHANNEL_111)/stages)

# Routed partition; its fill and decap cells have no function and are dropped
equivalence-channel-111-final: $(CHANNEL_111)/final.v $(GRADE_EQUIVALENCE_INPUTS) tools/channel.eqcheck.yaml
	$(call equivalence,channel,$(CHANNEL_111)/equivalence_final,$(CHANNEL_111)/final.v,$(GRADE_CHANNEL_RTL),$(CHANNEL_111)/stages)

# Routed top level
equivalence-combiner-111: $(COMBINER_111)/final.v $(GRADE_EQUIVALENCE_INPUTS) tools/combiner.eqcheck.yaml
	$(call equivalence,combiner,$(COMBINER_111)/equivalence,$(COMBINER_111)/final.v,$(GRADE_COMBINER_BOXED_RTL),$(COMBINER_111)/stages)

# Placed partition and routed top against release 1.1's sources
equivalence-channel-111-release: $(CHANNEL_111)/detail.v $(RELEASE_11_INPUTS) tools/channel.eqcheck.yaml
	$(call equivalence,channel,$(CHANNEL_111)/equivalence_release,$(CHANNEL_111)/detail.v,$(RELEASE_11_CHANNEL_RTL),$(CHANNEL_111)/stages)

equivalence-combiner-111-release: $(COMBINER_111)/final.v $(RELEASE_11_INPUTS) tools/combiner.eqcheck.yaml
	$(call equivalence,combiner,$(COMBINER_111)/equivalence_release,$(COMBINER_111)/final.v,$(RELEASE_11_COMBINER_BOXED_RTL),$(COMBINER_111)/stages)

# Each proof must fail on a copy of its netlist in which the gate before one
# product bit of a multiplier has another function, and must name that
# product's flop as the place to mend.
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

equivalence-channel-111-fault: $(CHANNEL_111)/detail.v $(GRADE_EQUIVALENCE_INPUTS) tools/channel.eqcheck.yaml $(FAULT_INPUTS)
	$(call grade_equivalence_fault,channel,$(CHANNEL_111)/equivalence_fault,$(CHANNEL_111)/detail.v,$(GRADE_CHANNEL_RTL),$(CHANNEL_111)/stages,u_reference.u_multiply.real_real[20])

equivalence-channel-111-final-fault: $(CHANNEL_111)/final.v $(GRADE_EQUIVALENCE_INPUTS) tools/channel.eqcheck.yaml $(FAULT_INPUTS)
	$(call grade_equivalence_fault,channel,$(CHANNEL_111)/equivalence_final_fault,$(CHANNEL_111)/final.v,$(GRADE_CHANNEL_RTL),$(CHANNEL_111)/stages,u_rotation.u_multiply.imag_real[24])

equivalence-combiner-111-fault: $(COMBINER_111)/final.v $(GRADE_EQUIVALENCE_INPUTS) tools/combiner.eqcheck.yaml $(FAULT_INPUTS)
	$(call grade_equivalence_fault,combiner,$(COMBINER_111)/equivalence_fault,$(COMBINER_111)/final.v,$(GRADE_COMBINER_BOXED_RTL),$(COMBINER_111)/stages,u_multiplier.high_rr[10])

equivalence-channel-111-release-fault: $(CHANNEL_111)/detail.v $(RELEASE_11_INPUTS) tools/channel.eqcheck.yaml $(FAULT_INPUTS)
	$(call grade_equivalence_fault,channel,$(CHANNEL_111)/equivalence_release_fault,$(CHANNEL_111)/detail.v,$(RELEASE_11_CHANNEL_RTL),$(CHANNEL_111)/stages,u_reference.u_multiply.imag_imag[28])

equivalence-combiner-111-release-fault: $(COMBINER_111)/final.v $(RELEASE_11_INPUTS) tools/combiner.eqcheck.yaml $(FAULT_INPUTS)
	$(call grade_equivalence_fault,combiner,$(COMBINER_111)/equivalence_release_fault,$(COMBINER_111)/final.v,$(RELEASE_11_COMBINER_BOXED_RTL),$(COMBINER_111)/stages,u_multiplier.low_ii[12])
