# Release 4.0 own checks
#
# Included at the end of the Makefile, after lp.mk, lp_bench.mk and the
# grade's checks, whose templates, macros and variables it uses. The checks
# read the routed levels channel_lp and combiner_lp and hold them to the
# 100 MHz design's own targets, with the constraints of constraints/channel_lp
# and constraints/combiner and the budgets of signoff/channel_lp.toml.

.PHONY: checks-lp checks-lp-faults

# Scan shift, four-state run, outline and pin targets, banned and spare
# cells, each with its fault. The partition has no flop whose reset is tied
# high, so the spare connections' fault moves an SRAM's tied A_DLY instead.
$(eval $(call derivative_checks,LP,lp,$(LP_DIR),A_DLY))

# SRAM output registers, macro places and partition budgets in both modes
$(eval $(call derivative_layout_checks,LP,lp,constraints/combiner,the power revision))

# Path classes, and clock arrival on sign-off's parasitics of the top
LP_SIGNOFF ?= $(BUILD)/signoff/combiner_lp
CLOCK_LP_SPEF_SLOW ?= $(LP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CLOCK_LP_SPEF_FAST ?= $(LP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
$(eval $(call derivative_paths,LP,lp,constraints/channel_lp,constraints/combiner))

# Equivalence of the placed and routed partition and the routed top with the
# revision's RTL, each with a changed gate before a product bit
$(eval $(call derivative_equivalence,LP,lp,$(LP_DIR),u_reference.u_multiply.real_real[20],u_rotation.u_multiply.imag_real[24],u_multiplier.high_rr[10]))

checks-lp: flat-timing-lp partition-budgets-lp clock-arrival-lp sram-registers-lp macro-places-lp path-classes-lp \
	reset-ties-lp antenna-strict-lp equivalence-lp equivalence-lp-rtl
checks-lp-faults: flat-timing-lp-fault partition-budgets-lp-fault clock-arrival-lp-fault sram-registers-lp-fault \
	macro-places-lp-fault path-classes-lp-fault reset-ties-lp-fault antenna-strict-lp-fault equivalence-lp-fault \
	equivalence-lp-rtl-fault

# Flat timing of both routed levels in both modes, each with the flow's
# extraction of its own RC corner: setup at the slow corner, hold at the
# fast, and in the functional mode recovery and removal at the phase_data
# flops. Scan shift bypasses the reset synchronizers, so the resets are
# timed in the functional mode alone.
.PHONY: flat-timing-lp flat-timing-lp-fault
FLAT_LP := $(CHECKS)/flat_lp
FLAT_LP_ENV := FLAT_PHASE_DATA_RESET=1 FLAT_PHASE_DATA_MASTERS="sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2"
FLAT_LP_INPUTS := $(CHANNEL_LP)/final.odb $(COMBINER_LP)/final.odb scripts/flat_timing.tcl $(COMBINER_SDC)
$(CHANNEL_LP)/final_slow.spef $(CHANNEL_LP)/final_fast.spef $(COMBINER_LP)/final_fast.spef: $(CHANNEL_LP)/final.odb

# $(call flat_timing_lp,MODE,PARTITION_SPEF_SLOW,TOP_NETLIST,TOP_SPEF_SLOW,TOP_SPEF_FAST,FOLDER)
flat_timing_lp = { [ "$(1)" != func ] || export $(FLAT_LP_ENV); } && export FLAT_SDC=constraints/combiner/$(1).sdc && \
	echo "$(1) mode" && \
	$(call flat_timing,$(CHANNEL_LP)/final.v,$(2),$(CHANNEL_LP)/final_fast.spef,$(3),$(4),$(5),$(6))

flat-timing-lp: $(FLAT_LP_INPUTS)
	@status=0; for mode in func shift; do \
		( $(call flat_timing_lp,$$mode,$(CHANNEL_LP)/final_slow.spef,$(COMBINER_LP)/final.v,$(COMBINER_LP)/final_slow.spef,$(COMBINER_LP)/final_fast.spef,$(FLAT_LP)/$$mode) ) \
			|| status=1; \
	done; exit $$status

# The same run must fail without the partition's slow parasitics, with the
# partition's parasitics read for the top's in scan shift, and on a copy of
# the top's netlist in which one phase_data flop has its reset on a tie-high
# net
flat-timing-lp-fault: $(FLAT_LP_INPUTS) tests/faults/phase_data_reset_tied.tcl
	@rm -rf $(FLAT_LP)_fault
	@mkdir -p $(FLAT_LP)_fault
	@if ( $(call flat_timing_lp,func,$(FLAT_LP)_fault/missing.spef,$(COMBINER_LP)/final.v,$(COMBINER_LP)/final_slow.spef,$(COMBINER_LP)/final_fast.spef,$(FLAT_LP)_fault/missing) ) \
		> /dev/null; then echo "flat timing passed without the partition's parasitics"; exit 1; fi
	@grep "^FLAT TIMING FAIL: .* is missing" $(FLAT_LP)_fault/missing/timing.log
	@if ( $(call flat_timing_lp,shift,$(CHANNEL_LP)/final_slow.spef,$(COMBINER_LP)/final.v,$(CHANNEL_LP)/final_slow.spef,$(CHANNEL_LP)/final_fast.spef,$(FLAT_LP)_fault/foreign) ) \
		> /dev/null; then echo "flat timing passed with the partition's parasitics for the top's"; exit 1; fi
	@grep "^FAIL parasitics: .* drivers have no parasitics" $(FLAT_LP)_fault/foreign/timing.log
	@tclsh tests/faults/phase_data_reset_tied.tcl $(COMBINER_LP)/final.v $(FLAT_LP)_fault/final.v
	@if ( $(call flat_timing_lp,func,$(CHANNEL_LP)/final_slow.spef,$(FLAT_LP)_fault/final.v,$(COMBINER_LP)/final_slow.spef,$(COMBINER_LP)/final_fast.spef,$(FLAT_LP)_fault/tied) ) \
		> /dev/null; then echo "flat timing passed with a phase_data reset tied high"; exit 1; fi
	@grep "^FAIL reset: 1 of 48 phase_data flops are not on the core reset" $(FLAT_LP)_fault/tied/timing.log
	@echo "flat timing failed on each of the three faults"

# Reset arrival and tie nets, which the final step of each level checks and
# stops on: every tie net within the fanout limit of eight loads and without
# a buffer, and at the top every partition's rst_n within 4.0 ns of the
# synchronizer's clock. Print each level's verdicts and the arrivals.
.PHONY: reset-ties-lp reset-ties-lp-fault
reset-ties-lp: $(CHANNEL_LP)/final.odb $(COMBINER_LP)/final.odb
	@status=0; for entry in channel:ties combiner:ties combiner:reset; do \
		level=$${entry%%:*}; check=$${entry#*:}; log=$(BUILD)/$${level}_lp/final.log; \
		grep -E "^flow check $$check:" $$log | sed "s|^|$${level}_lp: |" \
			|| { echo "FAIL $$check: no verdict of the $$check check in $$log"; status=1; }; \
	done; \
	grep "^reset_input_" $(COMBINER_LP)/final.reset.rpt || { echo "FAIL reset: no partition arrival in $(COMBINER_LP)/final.reset.rpt"; status=1; }; \
	exit $$status

# The final step must stop a copy of the flow with one bound cut each: the
# top's reset budget cut to 1.0 ns, which every partition misses, and the
# partition's tie fanout limit cut to two loads. Each copy runs in a folder
# of its own, whose build folder links the kit update, release 1.2's
# layouts, the partition's views and the routed database of the level.
RESET_TIES_LP_FAULT := $(BUILD)/faults/reset_ties_lp

# $(call final_step_fault_lp,LEVEL,SETTINGS,FAULT,CHECK)
define final_step_fault_lp
	@copy=$(RESET_TIES_LP_FAULT)/$(3); mkdir -p $$copy/build/$(1)_lp && cp -r flow constraints tools $$copy/ \
		&& patch -s -p1 -d $$copy < tests/faults/$(3).patch || exit 1; \
	for folder in kit channel_eco combiner_base_eco $(if $(filter combiner,$(1)),channel_lp); do \
		ln -s $(abspath $(BUILD))/$$folder $$copy/build/$$folder; done; \
	ln -s $(abspath $(BUILD))/$(1)_lp/route.odb $$copy/build/$(1)_lp/route.odb; \
	echo "$(3): the final step of $(1)_lp in $$copy"; \
	if ( cd $$copy && $(2) $(call lay_out,flow/$(1)/final.tcl,final.log) ) > /dev/null; then \
		echo "the final step passed the $(3) fault, so its $(4) check misses it"; exit 1; fi; \
	grep "^FLOW CHECK FAIL $(4)" $$copy/final.log \
		|| { echo "the $(3) fault did not stop at the $(4) check"; tail -3 $$copy/final.log; exit 1; }
endef

reset-ties-lp-fault: $(CHANNEL_LP)/route.odb $(COMBINER_LP)/route.odb $(CHANNEL_LP_VIEWS) \
		tests/faults/final_reset_budget.patch tests/faults/final_tie_fanout.patch
	@rm -rf $(RESET_TIES_LP_FAULT)
	$(call final_step_fault_lp,combiner,$(COMBINER_LP_ENV),final_reset_budget,reset)
	$(call final_step_fault_lp,channel,$(CHANNEL_LP_ENV),final_tie_fanout,ties)

# The revision's RTL against release 1.1's, at both levels. The revision's
# SRAM wrappers hold each macro's A_DIN low outside its write, where the
# macro does not read A_DIN, so both releases take the stand-in of
# tests/cases/sram_macro_written_data.v for the macro, whose black-box core
# sees A_DIN masked by A_WEN. The top's partitions are compared at their
# pins.
.PHONY: equivalence-lp-rtl equivalence-channel-lp-rtl equivalence-combiner-lp-rtl equivalence-lp-rtl-fault
LP_RTL_EQUIVALENCE := $(CHECKS)/equivalence_lp_rtl
LP_STAND_IN := tests/cases/sram_macro_written_data.v
LP_RTL_INPUTS := tools/rtl_eqcheck.sh $(LP_DIR)/src.done $(PHASE_RESET)/src.done $(LP_STAND_IN)

# $(call rtl_equivalence_lp,LEVEL,FOLDER,STAND_IN,BLACKBOXES,SOURCES)
rtl_equivalence_lp = tools/rtl_eqcheck.sh tools/$(1)_rtl.eqcheck.yaml $(2) $(3) "$(4)" $(PHASE_RESET_SRC) $(LP_SRC) $(5)

equivalence-lp-rtl: equivalence-channel-lp-rtl equivalence-combiner-lp-rtl

equivalence-channel-lp-rtl: $(LP_RTL_INPUTS) tools/channel_rtl.eqcheck.yaml
	$(call rtl_equivalence_lp,channel,$(LP_RTL_EQUIVALENCE)/channel,$(LP_STAND_IN),,$(CHANNEL_RTL))

equivalence-combiner-lp-rtl: $(LP_RTL_INPUTS) tools/combiner_rtl.eqcheck.yaml
	$(call rtl_equivalence_lp,combiner,$(LP_RTL_EQUIVALENCE)/combiner,$(LP_STAND_IN),channel,$(COMBINER_RTL))

# The same proofs must fail at each level with the library's macro, at its
# A_DIN pins, and with a stand-in that masks A_DIN by the read enable, at
# its core's A_DIN pins. The checker lists the first points that differ.
LP_RTL_FAULT := $(BUILD)/faults/equivalence_lp_rtl

# $(call rtl_equivalence_lp_fault,LEVEL,BLACKBOXES,SOURCES,NAME,STAND_IN,PINS)
define rtl_equivalence_lp_fault
	@status=0; $(call rtl_equivalence_lp,$(1),$(LP_RTL_FAULT)/$(1)_$(4),$(5),$(2),$(3)) > $(LP_RTL_FAULT)/$(1)_$(4).log 2>&1 \
		|| status=$$?; \
		grep -E "^the SRAM macro|Verdict|^compare points|^differs" $(LP_RTL_FAULT)/$(1)_$(4).log | cut -c1-160; \
		if [ $$status -eq 0 ]; then echo "$(1), $(4): the proof passed, so it misses the fault"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "$(1), $(4): the proof gave no difference (exit $$status)"; exit 1; fi; \
		if ! grep -q "^differs: u_" $(LP_RTL_FAULT)/$(1)_$(4).log; then echo "$(1), $(4): no point that differs is listed"; exit 1; fi; \
		if grep "^differs: u_" $(LP_RTL_FAULT)/$(1)_$(4).log | grep -v -E '^differs: u_(sram|prior)[0-3]\.u_macro\.$(6)\[[0-9]+\]$$'; then \
			echo "$(1), $(4): the proof found a point other than the $(6) pins"; exit 1; fi; \
		echo "$(1), $(4): the proof failed at the $(subst \.,.,$(6)) pins, as it must"
endef

equivalence-lp-rtl-fault: $(LP_RTL_INPUTS) tools/channel_rtl.eqcheck.yaml tools/combiner_rtl.eqcheck.yaml \
		tests/faults/sram_stand_in_read_mask.patch
	@rm -rf $(LP_RTL_FAULT)
	@mkdir -p $(LP_RTL_FAULT)
	@patch -s -o - $(LP_STAND_IN) < tests/faults/sram_stand_in_read_mask.patch > $(LP_RTL_FAULT)/read_mask.v
	@if cmp -s $(LP_STAND_IN) $(LP_RTL_FAULT)/read_mask.v; then echo "the fault changed nothing"; exit 1; fi
	$(call rtl_equivalence_lp_fault,channel,,$(CHANNEL_RTL),library,-,A_DIN)
	$(call rtl_equivalence_lp_fault,channel,,$(CHANNEL_RTL),read_mask,$(LP_RTL_FAULT)/read_mask.v,u_core\.A_DIN)
	$(call rtl_equivalence_lp_fault,combiner,channel,$(COMBINER_RTL),library,-,A_DIN)
	$(call rtl_equivalence_lp_fault,combiner,channel,$(COMBINER_RTL),read_mask,$(LP_RTL_FAULT)/read_mask.v,u_core\.A_DIN)
