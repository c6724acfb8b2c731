# Release 4.0 testbench runs
#
# Included at the end of the Makefile, after phase_reset.mk, sim.mk,
# checks.mk and lp.mk, whose sources and macros it uses. The revision's RTL comes from
# build/lp/src, release 1.1's from build/phase_reset/src.

LP_BENCH_RTL = $(addprefix $(LP_SRC)/,$(BENCH_RTL))
OVERLAP_SOURCES := model/combiner_model_pkg.sv tb/bank_overlap_tb.sv

.PHONY: bank-overlap-phase-reset bank-overlap-lp bank-overlap-lp-fault bench-lp bench-lp-four-state bench-lp-netlist

# $(call overlap_build,FOLDER,RTL): build the bank overlap run as the
# sign-off builds the testbench
overlap_build = mkdir -p $(1) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--top-module bank_overlap_tb -Mdir $(1)/obj $(BENCH_KIT) $(2) $(OVERLAP_SOURCES) > $(1)/build.log 2>&1 \
	|| { tail -30 $(1)/build.log; exit 1; }

# $(call overlap_verdict,LOG,STATUS): print the run's figures and verdict,
# and count a pass only on a clean exit that ends with the pass line
overlap_verdict = verdict=$$(grep -v "^- " $(1) | tail -1); \
	grep -h "^FIGURE\|^ERROR" $(1) | head -12; \
	echo "$(notdir $(basename $(1))): $$verdict"; \
	if [ $(2) -eq 0 ] && [ "$$verdict" = "BANK OVERLAP PASS" ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi

# $(call overlap_runs,FOLDER,RTL): the run built as above, then the same run
# in four states, so that an unknown SRAM pin or phase word fails too
overlap_runs = $(call overlap_build,$(1),$(2)); passed=0; failed=0; \
	$(1)/obj/Vbank_overlap_tb > $(1)/two_state.log 2>&1; status=$$?; \
	$(call overlap_verdict,$(1)/two_state.log,$$status); \
	poppy sim -DFUNCTIONAL $(BENCH_KIT) $(2) $(OVERLAP_SOURCES) --top bank_overlap_tb > $(1)/four_state.log 2>&1; \
	status=$$?; $(call overlap_verdict,$(1)/four_state.log,$$status); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bank overlap run on release 1.1's RTL, on which every release built from
# it depends
bank-overlap-phase-reset: phase-reset-src
	@$(call overlap_runs,$(SIM_BUILD)/overlap_phase_reset,$(PHASE_RESET_RTL))

# Bank overlap run on the revision's RTL
bank-overlap-lp: lp-src
	@$(call overlap_runs,$(SIM_BUILD)/overlap_lp,$(LP_BENCH_RTL))

# The revision's RTL with each SRAM's data pins keyed to the cycle's read,
# if any: the run must fail first on a write that meets a read of another
# SRAM
OVERLAP_FAULT := lp_data_by_read_bank
OVERLAP_MESSAGE := ^ERROR .* written [0-9a-f]*, expected [0-9a-f]* (shot cycle [0-9]*, SRAM [0-3] read in it)

bank-overlap-lp-fault: lp-src
	@copy=$(SIM_BUILD)/faults/$(OVERLAP_FAULT); rm -rf $$copy; mkdir -p $$copy; cp -r $(LP_SRC)/rtl $$copy/; \
	patch -s -p1 -d $$copy < tests/faults/$(OVERLAP_FAULT).patch || exit 1; \
	$(call overlap_build,$$copy,$(addprefix $$copy/,$(BENCH_RTL))); \
	$$copy/obj/Vbank_overlap_tb > $$copy/two_state.log 2>&1; \
	verdict=$$(grep -v "^- " $$copy/two_state.log | tail -1); \
	first=$$(grep -m1 "^ERROR" $$copy/two_state.log); \
	if [ "$$verdict" != "BANK OVERLAP FAIL" ]; then \
		echo "$(OVERLAP_FAULT): $${verdict:-no verdict}, so the run misses the fault"; exit 1; \
	elif echo "$$first" | grep -q "$(OVERLAP_MESSAGE)"; then \
		echo "$(OVERLAP_FAULT): caught it: $$first"; \
	else \
		echo "$(OVERLAP_FAULT): failed, but not on a write beside a read: $$first"; exit 1; \
	fi

# Locked testbench on the revision's RTL, every test, in both modes
bench-lp: lp-src
	@$(call bench_compile,$(SIM_BUILD)/bench_lp,$(LP_BENCH_RTL))
	@$(call bench_runs,$(SIM_BUILD)/bench_lp)

bench-lp-four-state: lp-src
	@$(call four_state_runs,$(SIM_BUILD)/four_state_lp,$(LP_BENCH_RTL) $(BENCH_SOURCES))

# Locked testbench on the revision's routed netlists of both levels, every
# test, in four states from X with the cells' models and without delays, as
# the four-state netlist checks run. Give other netlists in LP_NETLISTS.
LP_NETLISTS ?= $(BUILD)/channel_lp/final.v $(BUILD)/combiner_lp/final.v

bench-lp-netlist: $(LP_NETLISTS)
	@mkdir -p $(SIM_BUILD)/netlist_lp
	@echo "locked testbench on $^"
	@failed=0; for test in $(BENCH_TESTS); do \
		$(CHECK_SIM) $(BENCH_KIT) $^ $(BENCH_SOURCES) --top combiner_tb \
			+test=$$test +period_ns=$(BENCH_PERIOD) > $(SIM_BUILD)/netlist_lp/$$test.log 2>&1; \
		status=$$?; verdict=$$(grep -v "^- " $(SIM_BUILD)/netlist_lp/$$test.log | tail -1); \
		{ test $$status -eq 0 && test "$$verdict" = "BENCH PASS"; } || failed=$$((failed + 1)); \
		printf '%-12s %s\n' $$test "$$verdict"; \
	done; \
	echo "$$(( $(words $(BENCH_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
