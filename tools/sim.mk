# Simulation rules: reference model tests and the top-level testbench

SIM_BUILD := build/sim
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

MODEL_SOURCES := model/combiner_model_pkg.sv tests/model/model_test_pkg.sv
MODEL_TESTS := model_unit_test dither_test drift_test angle_bias_test

# Each deliberate model fault and the test that must catch it
MODEL_FAULTS := model_floor_shift:dither_test model_angle_truncate:angle_bias_test \
	model_no_zero_angle:drift_test model_no_start_step:dither_test model_turn_at_zero:angle_bias_test

BENCH_RTL = rtl/common/*.sv rtl/channel/*.sv rtl/combiner/*.sv
BENCH_KIT := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_SOURCES := model/combiner_model_pkg.sv tb/combiner_tb.sv
BENCH_TESTS := workload latency resets short_shots registers special arbitration link_load reset_starts
BENCH_PERIOD := 10
BENCH_BINARY := $(SIM_BUILD)/bench/obj/Vcombiner_tb

# Each deliberate design fault and the run that must catch it
BENCH_FAULTS := bench_arbiter_repeat:latency bench_write_cancel:short_shots \
	bench_flag_clear_twice:registers bench_angle_zero:special bench_response_late:registers \
	bench_config_late:registers bench_reset_late:resets bench_rounding_carry:special \
	bench_arbiter_skip:link_load bench_port_unreset:reset_starts \
	bench_bank_select_ahead:workload

.PHONY: model-test model-faults bench bench-build bench-one bench-faults bench-four-state bench-phase-reset \
	bench-phase-reset-four-state phase-reset-fault bench-iterations bench-iterations-fault

# Run every model test; each prints its own verdict last
model-test:
	@mkdir -p $(SIM_BUILD)/model
	@failed=0; for test in $(MODEL_TESTS); do \
		poppy sim $(MODEL_SOURCES) tests/model/$$test.sv --top $$test > $(SIM_BUILD)/model/$$test.log 2>&1 \
			|| failed=$$((failed + 1)); \
		echo "$$test: $$(grep -E 'MODEL TEST (PASS|FAIL)' $(SIM_BUILD)/model/$$test.log || echo 'no verdict')"; \
	done; \
	echo "$$(( $(words $(MODEL_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Apply each deliberate fault to a copy of the model; its test must fail
model-faults:
	@failed=0; for pair in $(MODEL_FAULTS); do \
		fault=$${pair%%:*}; test=$${pair##*:}; copy=$(SIM_BUILD)/faults/$$fault; \
		rm -rf $$copy; mkdir -p $$copy; cp -r model $$copy/; \
		patch -s -p1 -d $$copy < tests/faults/$$fault.patch || exit 1; \
		if poppy sim $$copy/model/combiner_model_pkg.sv tests/model/model_test_pkg.sv tests/model/$$test.sv \
			--top $$test > $$copy/$$test.log 2>&1; then \
			echo "$$fault: $$test passed, so it misses the fault"; failed=$$((failed + 1)); \
		else \
			echo "$$fault: $$test caught it: $$(grep -E 'MODEL TEST FAIL' $$copy/$$test.log)"; \
		fi; \
	done; \
	test $$failed -eq 0

# $(call bench_compile,FOLDER,RTL,OPTIONS,BENCH): build the testbench as the
# sign-off runs it, from BENCH_SOURCES unless BENCH names other files
bench_compile = mkdir -p $(1) && poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style $(3) \
	-DFUNCTIONAL --top-module combiner_tb -Mdir $(1)/obj $(BENCH_KIT) $(2) $(or $(4),$(BENCH_SOURCES)) \
	> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }

# $(call bench_runs,FOLDER): run every test of the binary built in FOLDER
# from the project's root, the period last, and print each verdict
bench_runs = failed=0; for test in $(BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		$(1)/obj/Vcombiner_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $(1)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -v "^- " $(1)/$$test.log | tail -1); \
		test "$$verdict" = "BENCH PASS" || failed=$$((failed + 1)); \
		printf '%-12s %-12s %6.1f s  %s\n' $$test "$$verdict" $$seconds \
			"$$(grep -h '^FIGURE' $(1)/$$test.log | tr '\n' ' ')"; \
	done; \
	echo "$$(( $(words $(BENCH_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# $(call four_state_runs,FOLDER,SOURCES): the same runs in four states, so
# that an unknown output fails
four_state_runs = mkdir -p $(1) && failed=0; for test in $(BENCH_TESTS); do \
		poppy sim -DFUNCTIONAL $(BENCH_KIT) $(2) --top combiner_tb \
			+test=$$test +period_ns=$(BENCH_PERIOD) > $(1)/$$test.log 2>&1; \
		verdict=$$(grep -v "^- " $(1)/$$test.log | tail -1); \
		test "$$verdict" = "BENCH PASS" || failed=$$((failed + 1)); \
		printf '%-12s %s\n' $$test "$$verdict"; \
	done; \
	echo "$$(( $(words $(BENCH_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

bench-build:
	@$(call bench_compile,$(SIM_BUILD)/bench,$(BENCH_RTL))

bench: bench-build
	@$(call bench_runs,$(SIM_BUILD)/bench)

bench-four-state:
	@$(call four_state_runs,$(SIM_BUILD)/four-state,$(BENCH_RTL) $(BENCH_SOURCES))

bench-one: bench-build
	$(BENCH_BINARY) +test=$(TEST) +period_ns=$(BENCH_PERIOD) | tee $(SIM_BUILD)/bench/$(TEST).log | grep -v '^- '

# Apply each deliberate fault to a copy of the RTL; its run must fail
bench-faults:
	@failed=0; for pair in $(BENCH_FAULTS); do \
		fault=$${pair%%:*}; test=$${pair##*:}; copy=$(SIM_BUILD)/faults/$$fault; \
		rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
		patch -s -p1 -d $$copy < tests/faults/$$fault.patch || exit 1; \
		$(call bench_compile,$$copy,$$copy/rtl/common/*.sv $$copy/rtl/channel/*.sv $$copy/rtl/combiner/*.sv,--no-assert); \
		$$copy/obj/Vcombiner_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $$copy/$$test.log 2>&1; \
		if grep -v '^- ' $$copy/$$test.log | tail -1 | grep -qx 'BENCH PASS'; then \
			echo "$$fault: $$test passed, so it misses the fault"; failed=$$((failed + 1)); \
		else \
			echo "$$fault: $$test caught it: $$(grep -m1 -E '^ERROR|Assertion' $$copy/$$test.log)"; \
		fi; \
	done; \
	test $$failed -eq 0

# The testbench at every CORDIC iteration count that the specification
# accepts, each on a copy of the RTL whose top level takes that count as its
# default, since the testbench sets no parameter and reads the count from the
# PARAMETERS register
ITERATION_COUNTS := 12 13 14 15 16 17 18
ITERATION_RTL_FILE := rtl/combiner/combiner.sv
ITERATION_DEFAULT := parameter int CORDIC_ITERATIONS = 18

# The fault that the runs must catch at the counts where it changes the
# design; at 13, 14, 17 and 18 iterations it elaborates to the same design
ITERATION_FAULT := prior_new_phase_entry
ITERATION_FAULT_COUNTS := 12 15 16
ITERATION_FAULT_RUNS := short_shots link_load
ITERATION_FAULT_MESSAGE := phase [0-9a-f]*, expected gauge

# $(call iteration_build,FOLDER,COUNT,PATCH,OPTIONS): copy the RTL to FOLDER,
# set the top's default count, apply PATCH if one is named, and build the
# testbench with Verilator's OPTIONS
iteration_build = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ && \
	sed -i "s/^    $(ITERATION_DEFAULT)\$$/    parameter int CORDIC_ITERATIONS = $(2)/" $(1)/$(ITERATION_RTL_FILE) && \
	{ grep -qx "    parameter int CORDIC_ITERATIONS = $(2)" $(1)/$(ITERATION_RTL_FILE) || \
		{ echo "$(2): the default count in $(ITERATION_RTL_FILE) could not be set"; exit 1; }; } && \
	{ test -z "$(3)" || patch -s -p1 -d $(1) < tests/faults/$(3).patch; } && \
	$(call bench_compile,$(1),$(1)/rtl/common/*.sv $(1)/rtl/channel/*.sv $(1)/rtl/combiner/*.sv,$(4))

# $(call iteration_run,FOLDER,COUNT,TEST): one run, whose log must name the
# count that the block reports
iteration_run = $(1)/obj/Vcombiner_tb +test=$(3) +period_ns=$(BENCH_PERIOD) > $(1)/$(3).log 2>&1; \
	grep -q "CORDIC_ITERATIONS = $(2), model built" $(1)/$(3).log || echo "ERROR the block did not report $(2) iterations" >> $(1)/$(3).log

bench-iterations:
	@for count in $(ITERATION_COUNTS); do \
		folder=$(SIM_BUILD)/iterations/$$count; \
		$(call iteration_build,$$folder,$$count,,) || exit 1; \
		for test in $(BENCH_TESTS); do ( $(call iteration_run,$$folder,$$count,$$test) ) & done; wait; \
	done; \
	passed=0; failed=0; for count in $(ITERATION_COUNTS); do \
		line=""; for test in $(BENCH_TESTS); do \
			log=$(SIM_BUILD)/iterations/$$count/$$test.log; \
			verdict=$$(grep -v "^- " $$log | tail -1); \
			if [ "$$verdict" = "BENCH PASS" ]; then \
				line="$$line $$test:pass"; passed=$$((passed + 1)); \
			else \
				line="$$line $$test:FAIL($$(grep -m1 '^ERROR' $$log))"; failed=$$((failed + 1)); \
			fi; \
		done; \
		echo "$$count iterations:$$line"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The fault at each count where it changes the design: every run named must
# fail on a phase word that differs from the model's
bench-iterations-fault:
	@for count in $(ITERATION_FAULT_COUNTS); do \
		folder=$(SIM_BUILD)/iterations-fault/$$count; \
		$(call iteration_build,$$folder,$$count,$(ITERATION_FAULT),--no-assert) || exit 1; \
		for test in $(ITERATION_FAULT_RUNS); do ( $(call iteration_run,$$folder,$$count,$$test) ) & done; wait; \
	done; \
	missed=0; for count in $(ITERATION_FAULT_COUNTS); do for test in $(ITERATION_FAULT_RUNS); do \
		log=$(SIM_BUILD)/iterations-fault/$$count/$$test.log; \
		caught=$$(grep -m1 "^ERROR .*$(ITERATION_FAULT_MESSAGE)" $$log); \
		if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH FAIL' && [ -n "$$caught" ]; then \
			echo "$(ITERATION_FAULT) at $$count iterations: $$test caught it: $$caught"; \
		else \
			echo "$(ITERATION_FAULT) at $$count iterations: $$test missed it: $$(grep -v '^- ' $$log | tail -1)"; \
			missed=$$((missed + 1)); \
		fi; \
	done; done; \
	test $$missed -eq 0

# Release 1.1: the patched testbench on the patched RTL, in both modes
PHASE_RESET_BENCH = $(PHASE_RESET_SRC)/model/combiner_model_pkg.sv $(PHASE_RESET_SRC)/tb/combiner_tb.sv

bench-phase-reset: phase-reset-src
	@$(call bench_compile,$(SIM_BUILD)/phase_reset,$(PHASE_RESET_RTL),,$(PHASE_RESET_BENCH))
	@$(call bench_runs,$(SIM_BUILD)/phase_reset)

bench-phase-reset-four-state: phase-reset-src
	@$(call four_state_runs,$(SIM_BUILD)/phase_reset_four_state,$(PHASE_RESET_RTL) $(PHASE_RESET_BENCH))

# The patched testbench on the release 1.0 RTL, whose output register keeps
# its word through a core reset: these runs must fail on the clear check
# alone, and the others may pass
PHASE_RESET_FAULT_TESTS := resets reset_starts
PHASE_RESET_MESSAGE := expected 0 from the core reset at edge

phase-reset-fault: phase-reset-src
	@$(call bench_compile,$(SIM_BUILD)/phase_reset_fault,$(BENCH_RTL),,$(PHASE_RESET_BENCH))
	@folder=$(SIM_BUILD)/phase_reset_fault; missed=0; for test in $(BENCH_TESTS); do \
		$$folder/obj/Vcombiner_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $$folder/$$test.log 2>&1; \
		verdict=$$(grep -v "^- " $$folder/$$test.log | tail -1); \
		caught=$$(grep -m1 "^ERROR .*$(PHASE_RESET_MESSAGE)" $$folder/$$test.log); \
		other=$$(grep "^ERROR" $$folder/$$test.log | grep -v "$(PHASE_RESET_MESSAGE)" | head -1); \
		required=$$(echo " $(PHASE_RESET_FAULT_TESTS) " | grep -c " $$test "); \
		if [ "$$verdict" = "BENCH PASS" ] && [ $$required -eq 0 ]; then \
			echo "$$test: passed"; \
		elif [ "$$verdict" = "BENCH PASS" ]; then \
			echo "$$test: passed, so it misses the fault"; missed=$$((missed + 1)); \
		elif [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$caught" ] && [ -z "$$other" ]; then \
			echo "$$test: caught it: $$caught"; \
		else \
			echo "$$test: $$verdict, not on the clear check: $${other:-no clear check message}"; missed=$$((missed + 1)); \
		fi; \
	done; \
	test $$missed -eq 0
