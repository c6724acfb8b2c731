# Release 2.0 testbench runs
#
# Included at the end of the Makefile, after grade.mk and sim.mk, whose
# sources and macros it uses. Every run takes the grade's RTL from
# build/grade_111/src and the grade's core period.

GRADE_BENCH_PERIOD := 9
GRADE_BENCH_RTL = $(addprefix $(GRADE_SRC)/,$(BENCH_RTL))

.PHONY: bench-111 bench-111-four-state bench-phase-reset-111 bench-phase-reset-111-four-state

bench-111 bench-111-four-state bench-phase-reset-111 bench-phase-reset-111-four-state: BENCH_PERIOD = $(GRADE_BENCH_PERIOD)

# Locked testbench on the grade's RTL, every test
bench-111: grade-src
	@$(call bench_compile,$(SIM_BUILD)/bench_111,$(GRADE_BENCH_RTL))
	@$(call bench_runs,$(SIM_BUILD)/bench_111)

bench-111-four-state: grade-src
	@$(call four_state_runs,$(SIM_BUILD)/four_state_111,$(GRADE_BENCH_RTL) $(BENCH_SOURCES))

# Release 1.1's testbench, which also checks that phase_data reads 0 from a
# core reset to the first word after it
bench-phase-reset-111: grade-src phase-reset-src
	@$(call bench_compile,$(SIM_BUILD)/phase_reset_111,$(GRADE_BENCH_RTL),,$(PHASE_RESET_BENCH))
	@$(call bench_runs,$(SIM_BUILD)/phase_reset_111)

bench-phase-reset-111-four-state: grade-src phase-reset-src
	@$(call four_state_runs,$(SIM_BUILD)/phase_reset_four_state_111,$(GRADE_BENCH_RTL) $(PHASE_RESET_BENCH))
