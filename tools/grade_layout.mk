# Layout checks of the L block's new implementations
#
# Included at the end of the Makefile, after grade.mk, whose variables it
# uses. Every check runs a script of scripts/ in the layout tool on a
# derivative's routed DEFs and writes its logs under build/checks/layout_SUFFIX.
# Release 2.0's grade takes them here, and lp_checks.mk the power revision.

# $(call grade_layout_check,SCRIPT,LOG): run a check script, keeping its exit code
grade_layout_check = FLOW_HOOKS=$(TOOL_HOOKS) laypnr -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1

SRAM_REGISTERS_LINES := ^FAIL|^sram |^SRAM REGISTERS
SRAM_REGISTER_MOVED := u_access.gen_bank[0].word[0]$$_DFF_P_
MACRO_PLACES_LINES := ^FAIL|^listed|^comparing|^die:|^sram:|^partition:|^supply:|^MACRO PLACES
PARTITION_BUDGETS_LINES := ^FAIL|^budgets|^core_clk reference|^every driver|^group|^[a-z_*]+ +[0-9]+ +[0-9]+ |^[0-9]+ pins held|^[0-9]+ pins left|^PARTITION BUDGETS

# $(call macro_places,LEVEL,DEF,PARTITION_LEF,LIST,REFERENCE,LOG)
macro_places = PLACES_LEVEL=$(1) PLACES_DEF=$(2) PLACES_PARTITION_LEF=$(3) PLACES_LIST=$(4) PLACES_REFERENCE=$(5) \
	$(call grade_layout_check,scripts/macro_places.tcl,$(6))

# $(call derivative_layout_checks,NAME,SUFFIX,COMBINER_SDC,DESCRIPTION)
# defines the SRAM register, macro place and partition budget checks of
# the levels CHANNEL_NAME and COMBINER_NAME of derivative.mk and their
# faults. The budgets are those of signoff/channel_SUFFIX.toml, timed in
# each mode with the top's constraints in the folder COMBINER_SDC.
define derivative_layout_checks
LAYOUT_$(1) := $$(BUILD)/checks/layout_$(2)
LAYOUT_$(1)_FAULTS := $$(BUILD)/faults/layout_$(2)

.PHONY: sram-registers-$(2) sram-registers-$(2)-fault macro-places-$(2) macro-places-$(2)-fault \
	partition-budgets-$(2) partition-budgets-$(2)-fault

$$(COMBINER_$(1))/final_slow.spef: $$(COMBINER_$(1))/final.odb

# SRAM outputs into their registers at both levels
sram_registers_$(2) = CHECK_LEVEL=$$(1) CHECK_DEF=$$(2) CHECK_PARTITION_LEF=$$(CHANNEL_$(1))/channel.lef \
	$$(call grade_layout_check,scripts/sram_registers.tcl,$$(3))

sram-registers-$(2): $$(CHANNEL_$(1))/final.def $$(COMBINER_$(1))/final.def $$(CHANNEL_$(1))/channel.lef scripts/sram_registers.tcl
	@mkdir -p $$(LAYOUT_$(1))
	@status=0; \
	for level in channel combiner; do \
		echo "SRAM output registers of $$$${level}_$(2)"; \
		$$(call sram_registers_$(2),$$$$level,$$(BUILD)/$$$${level}_$(2)/final.def,$$(LAYOUT_$(1))/sram_registers_$$$$level.log) || status=1; \
		grep -E "$$(SRAM_REGISTERS_LINES)" $$(LAYOUT_$(1))/sram_registers_$$$$level.log || status=1; \
	done; exit $$$$status

# The check must fail on a copy of the partition's DEF with the register of
# u_sram0's A_DOUT[0] moved 600 um to the right, and name it the farthest

sram-registers-$(2)-fault: $$(CHANNEL_$(1))/final.def $$(CHANNEL_$(1))/channel.lef scripts/sram_registers.tcl tests/faults/move_component.py
	@rm -rf $$(LAYOUT_$(1)_FAULTS)/sram_registers
	@mkdir -p $$(LAYOUT_$(1)_FAULTS)/sram_registers
	@python3 tests/faults/move_component.py $$(CHANNEL_$(1))/final.def $$(LAYOUT_$(1)_FAULTS)/sram_registers/final.def \
		'$$(SRAM_REGISTER_MOVED)' 600 0
	@if $$(call sram_registers_$(2),channel,$$(LAYOUT_$(1)_FAULTS)/sram_registers/final.def,$$(LAYOUT_$(1)_FAULTS)/sram_registers/check.log); then \
		echo "the SRAM register check passed the moved register"; exit 1; fi
	@grep -E "^SRAM REGISTERS FAIL: channel, .*largest [0-9.]+ um from u_sram0.u_macro/A_DOUT\[0\] to u_access.gen_bank" \
		$$(LAYOUT_$(1)_FAULTS)/sram_registers/check.log || { echo "the SRAM register check did not name the moved register"; exit 1; }

# Die, SRAM and partition places and supply pins of both levels against
# release 1.2's layouts: list the release's, then compare the derivative's
macro-places-$(2): $$(CHANNEL_$(1))/final.def $$(COMBINER_$(1))/final.def $$(CHANNEL_$(1))/channel.lef $$(CHANNEL_ECO)/final.def \
	$$(CHANNEL_ECO)/channel.lef $$(COMBINER_BASE_ECO)/final.def scripts/macro_places.tcl
	@mkdir -p $$(LAYOUT_$(1))
	@status=0; \
	for entry in channel:$$(CHANNEL_ECO):$$(CHANNEL_$(1)) combiner:$$(COMBINER_BASE_ECO):$$(COMBINER_$(1)); do \
		level=$$$${entry%%:*}; release=$$$$(echo $$$$entry | cut -d: -f2); grade=$$$${entry##*:}; \
		echo "die, macros and supply pins of $$$${level}_$(2) against $$$$release"; \
		$$(call macro_places,$$$$level,$$$$release/final.def,$$(CHANNEL_ECO)/channel.lef,$$(LAYOUT_$(1))/places_$$$${level}_release.txt,,$$(LAYOUT_$(1))/places_$$$${level}_release.log) \
			|| { grep -E "$$(MACRO_PLACES_LINES)" $$(LAYOUT_$(1))/places_$$$${level}_release.log; status=1; continue; }; \
		$$(call macro_places,$$$$level,$$$$grade/final.def,$$(CHANNEL_$(1))/channel.lef,$$(LAYOUT_$(1))/places_$$$$level.txt,$$(LAYOUT_$(1))/places_$$$${level}_release.txt,$$(LAYOUT_$(1))/places_$$$$level.log) \
			|| status=1; \
		grep -E "$$(MACRO_PLACES_LINES)" $$(LAYOUT_$(1))/places_$$$$level.log || status=1; \
	done; exit $$$$status

# The comparison must fail on a copy of the derivative's partition DEF with
# u_sram0 moved by one site (0.48 um) to the right
macro-places-$(2)-fault: $$(CHANNEL_$(1))/final.def $$(CHANNEL_ECO)/final.def $$(CHANNEL_ECO)/channel.lef scripts/macro_places.tcl \
	tests/faults/move_component.py
	@rm -rf $$(LAYOUT_$(1)_FAULTS)/macro_places
	@mkdir -p $$(LAYOUT_$(1)_FAULTS)/macro_places
	@$$(call macro_places,channel,$$(CHANNEL_ECO)/final.def,,$$(LAYOUT_$(1)_FAULTS)/macro_places/release.txt,,$$(LAYOUT_$(1)_FAULTS)/macro_places/release.log) \
		|| { tail -5 $$(LAYOUT_$(1)_FAULTS)/macro_places/release.log; exit 1; }
	@python3 tests/faults/move_component.py $$(CHANNEL_$(1))/final.def $$(LAYOUT_$(1)_FAULTS)/macro_places/final.def u_sram0.u_macro 0.48 0
	@if $$(call macro_places,channel,$$(LAYOUT_$(1)_FAULTS)/macro_places/final.def,,$$(LAYOUT_$(1)_FAULTS)/macro_places/grade.txt,$$(LAYOUT_$(1)_FAULTS)/macro_places/release.txt,$$(LAYOUT_$(1)_FAULTS)/macro_places/check.log); then \
		echo "the macro comparison passed the moved SRAM"; exit 1; fi
	@grep "^FAIL sram: sram u_sram0.u_macro at (20.480 3.780) MX here, (20.000 3.780) MX in the reference" \
		$$(LAYOUT_$(1)_FAULTS)/macro_places/check.log || { echo "the macro comparison did not name the moved SRAM"; exit 1; }
	@grep "^MACRO PLACES FAIL" $$(LAYOUT_$(1)_FAULTS)/macro_places/check.log

# Paths into and out of the partitions at the top against the partition's
# port budgets, at the slow corner on the extracted wires
partition_budgets_$(2) = BUDGET_LIST=$$(1) BUDGET_DEF=$$(COMBINER_$(1))/final.def BUDGET_SPEF=$$(COMBINER_$(1))/final_slow.spef \
	BUDGET_MODE=$$(or $$(3),func) FLOW_KIT=$$(ECO_KIT) FLOW_SDC=$(3)/$$(or $$(3),func).sdc \
	FLOW_PARTITION_BUILD=$$(CHANNEL_$(1)) $$(call grade_layout_check,scripts/partition_budgets.tcl,$$(2))

partition-budgets-$(2): $$(COMBINER_$(1))/final.def $$(COMBINER_$(1))/final_slow.spef $$(CHANNEL_$(1)_VIEWS) $$(KIT_UPDATE) \
	signoff/channel_$(2).toml scripts/port_budgets.py scripts/partition_budgets.tcl
	@mkdir -p $$(LAYOUT_$(1))
	@echo "partition budgets at the top of $(4)"
	@status=0; for mode in func shift; do \
		python3 scripts/port_budgets.py signoff/channel_$(2).toml $$$$mode > $$(LAYOUT_$(1))/budgets_$$$$mode.txt || exit 1; \
		$$(call partition_budgets_$(2),$$(LAYOUT_$(1))/budgets_$$$$mode.txt,$$(LAYOUT_$(1))/partition_budgets_$$$$mode.log,$$$$mode) || status=1; \
		grep -E "$$(PARTITION_BUDGETS_LINES)" $$(LAYOUT_$(1))/partition_budgets_$$$$mode.log || status=1; \
	done; exit $$$$status

# The same check must fail with every input budget cut to 1.0 ns, on the
# reset, link and configuration inputs that meet their own budgets, and
# with a budget on scan_en, which case analysis holds, so that no path
# reaches it
partition-budgets-$(2)-fault: $$(COMBINER_$(1))/final.def $$(COMBINER_$(1))/final_slow.spef $$(CHANNEL_$(1)_VIEWS) $$(KIT_UPDATE) \
	signoff/channel_$(2).toml scripts/port_budgets.py scripts/partition_budgets.tcl
	@rm -rf $$(LAYOUT_$(1)_FAULTS)/partition_budgets
	@mkdir -p $$(LAYOUT_$(1)_FAULTS)/partition_budgets
	@python3 scripts/port_budgets.py signoff/channel_$(2).toml func | awk '$$$$2 == "input" { $$$$3 = "1.0" } { print }' \
		> $$(LAYOUT_$(1)_FAULTS)/partition_budgets/budgets.txt
	@if $$(call partition_budgets_$(2),$$(LAYOUT_$(1)_FAULTS)/partition_budgets/budgets.txt,$$(LAYOUT_$(1)_FAULTS)/partition_budgets/check.log); then \
		echo "the partition budgets passed inputs cut to 1.0 ns"; exit 1; fi
	@for group in 'rst_n' 'link_ready' 'cfg_\*'; do \
		grep -E -m1 "^FAIL $$$$group: u_channel[0-3]/[a-z_]+(\[[0-9]+\])? arrives at [0-9.]+ ns, over its budget of 1.0 ns" \
			$$(LAYOUT_$(1)_FAULTS)/partition_budgets/check.log || { echo "no input of $$$$group failed its cut budget"; exit 1; }; \
	done
	@grep "^PARTITION BUDGETS FAIL" $$(LAYOUT_$(1)_FAULTS)/partition_budgets/check.log
	@{ echo "scan_en input 4.0"; python3 scripts/port_budgets.py signoff/channel_$(2).toml func; } \
		> $$(LAYOUT_$(1)_FAULTS)/partition_budgets/unreached.txt
	@if $$(call partition_budgets_$(2),$$(LAYOUT_$(1)_FAULTS)/partition_budgets/unreached.txt,$$(LAYOUT_$(1)_FAULTS)/partition_budgets/unreached.log); then \
		echo "the partition budgets passed a pin that no path reaches"; exit 1; fi
	@grep "^FAIL unreached: no timed path reaches u_channel0/scan_en" $$(LAYOUT_$(1)_FAULTS)/partition_budgets/unreached.log \
		|| { echo "the partition budgets did not name scan_en as unreached"; exit 1; }
endef

# Release 2.0: the 111 MHz grade
$(eval $(call derivative_layout_checks,111,$(GRADE),constraints/combiner_$(GRADE),the grade))
