# Release 3.0 timing and equivalence of the rectangular top
#
# Included at the very end of the Makefile, after rect.mk and the speed
# grade's includes, whose variables, macros and scripts it reuses with the
# derivative's settings. Logs go under build/checks/rect.

RECT_CHECKS := $(CHECKS)/rect
RECT_FAULTS := $(BUILD)/faults/rect

.PHONY: checks-rect checks-rect-faults flat-timing-rect flat-timing-rect-fault path-classes-rect \
	path-classes-rect-placed path-classes-rect-routed path-classes-rect-fault partition-budgets-rect \
	partition-budgets-rect-fault clock-arrival-rect clock-arrival-rect-fault equivalence-rect equivalence-rect-fault \
	equivalence-rect-placed equivalence-rect-placed-fault

checks-rect: flat-timing-rect path-classes-rect partition-budgets-rect clock-arrival-rect equivalence-rect
checks-rect-faults: flat-timing-rect-fault path-classes-rect-fault partition-budgets-rect-fault clock-arrival-rect-fault \
	equivalence-rect-fault

$(COMBINER_RECT)/final_slow.spef $(COMBINER_RECT)/final_fast.spef: $(COMBINER_RECT)/final.odb
$(CHANNEL_ECO)/final_slow.spef: $(CHANNEL_ECO)/channel_slow.lib
$(CHANNEL_ECO)/final_fast.spef: $(CHANNEL_ECO)/channel_fast.lib

# Flat timing of the routed top with release 1.2's routed partition, each
# with its own extraction of each RC corner, in both modes of the released
# top constraints: setup at the slow corner, hold at the fast, and in the
# functional mode recovery and removal at the phase_data flops. Set
# RECT_TOP_SPEF_SLOW and _FAST to time the top on a sign-off run's
# parasitics instead of the flow's.
RECT_TOP_SPEF_SLOW ?= $(COMBINER_RECT)/final_slow.spef
RECT_TOP_SPEF_FAST ?= $(COMBINER_RECT)/final_fast.spef
RECT_FLAT_NETLISTS := $(CHANNEL_ECO)/final.v $(CHANNEL_ECO)/final_slow.spef $(CHANNEL_ECO)/final_fast.spef \
	$(COMBINER_RECT)/final.v $(RECT_TOP_SPEF_SLOW) $(RECT_TOP_SPEF_FAST)
RECT_FLAT_ENV := FLAT_PHASE_DATA_RESET=1 FLAT_PHASE_DATA_MASTERS="sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2"

# $(call flat_timing_rect,MODE,TOP_NETLIST,PARTITION_SPEF_SLOW,TOP_SPEF_SLOW,TOP_SPEF_FAST,FOLDER). Scan
# shift bypasses the reset synchronizers, so the resets are timed in the
# functional mode alone.
flat_timing_rect = { [ "$(1)" != func ] || export $(RECT_FLAT_ENV); } && export FLAT_SDC=constraints/combiner/$(1).sdc && \
	echo "$(1) mode" && \
	$(call flat_timing,$(CHANNEL_ECO)/final.v,$(3),$(CHANNEL_ECO)/final_fast.spef,$(2),$(4),$(5),$(6))

flat-timing-rect: $(RECT_FLAT_NETLISTS) scripts/flat_timing.tcl $(COMBINER_SDC)
	@status=0; for mode in func shift; do \
		( $(call flat_timing_rect,$$mode,$(COMBINER_RECT)/final.v,$(CHANNEL_ECO)/final_slow.spef,$(RECT_TOP_SPEF_SLOW),$(RECT_TOP_SPEF_FAST),$(RECT_CHECKS)/flat_$$mode) ) \
			|| status=1; \
	done; exit $$status

# The same run must fail without the partition's slow parasitics, with the
# partition's parasitics read for the top's, and on a copy of the top's
# netlist in which one phase_data flop has its reset on a tie-high net
flat-timing-rect-fault: $(RECT_FLAT_NETLISTS) scripts/flat_timing.tcl $(COMBINER_SDC) tests/faults/phase_data_reset_tied.tcl
	@rm -rf $(RECT_FAULTS)/flat
	@mkdir -p $(RECT_FAULTS)/flat
	@if ( $(call flat_timing_rect,func,$(COMBINER_RECT)/final.v,$(RECT_FAULTS)/flat/missing.spef,$(COMBINER_RECT)/final_slow.spef,$(COMBINER_RECT)/final_fast.spef,$(RECT_FAULTS)/flat/missing) ) \
		> /dev/null; then echo "flat timing passed without the partition's parasitics"; exit 1; fi
	@grep "^FLAT TIMING FAIL: .* is missing" $(RECT_FAULTS)/flat/missing/timing.log
	@if ( $(call flat_timing_rect,shift,$(COMBINER_RECT)/final.v,$(CHANNEL_ECO)/final_slow.spef,$(CHANNEL_ECO)/final_slow.spef,$(CHANNEL_ECO)/final_fast.spef,$(RECT_FAULTS)/flat/foreign) ) \
		> /dev/null; then echo "flat timing passed with the partition's parasitics for the top's"; exit 1; fi
	@grep "^FAIL parasitics: .* drivers have no parasitics" $(RECT_FAULTS)/flat/foreign/timing.log
	@tclsh tests/faults/phase_data_reset_tied.tcl $(COMBINER_RECT)/final.v $(RECT_FAULTS)/flat/final.v
	@if ( $(call flat_timing_rect,func,$(RECT_FAULTS)/flat/final.v,$(CHANNEL_ECO)/final_slow.spef,$(COMBINER_RECT)/final_slow.spef,$(COMBINER_RECT)/final_fast.spef,$(RECT_FAULTS)/flat/tied) ) \
		> /dev/null; then echo "flat timing passed with a phase_data reset tied high"; exit 1; fi
	@grep "^FAIL reset: 1 of 48 phase_data flops are not on the core reset" $(RECT_FAULTS)/flat/tied/timing.log
	@echo "flat timing failed on each of the three faults"

# Worst setup path of each release 2.0 class of the top, after the repairs
# on the placement estimates and routed on the slow corner's extraction
# $(call path_classes_rect,STAGE,DATABASE,SPEF,FOLDER[,SCRIPT])
path_classes_rect = mkdir -p $(4) && echo "path classes of $(2) ($(1))" && \
	PATHS_LEVEL=combiner PATHS_STAGE=$(1) PATHS_DB=$(2) PATHS_SPEF=$(3) PATHS_LAYER_RC=$(ECO_KIT)/layer_rc.tcl \
	PATHS_SDC=constraints/combiner/func.sdc PATHS_PARTITION_VIEWS=$(CHANNEL_ECO) PATHS_REPORT=$(4)/classes_$(1).rpt \
	$(call check_layout,$(or $(5),scripts/path_classes.tcl),$(4)/classes_$(1).log,$(PATHS_PATTERN))

path-classes-rect: path-classes-rect-placed path-classes-rect-routed

path-classes-rect-placed: $(COMBINER_RECT)/resize.odb $(CHANNEL_RECT_VIEWS) scripts/path_classes.tcl
	@$(call path_classes_rect,placed,$<,,$(RECT_CHECKS))

path-classes-rect-routed: $(COMBINER_RECT)/final.odb $(COMBINER_RECT)/final_slow.spef $(CHANNEL_RECT_VIEWS) scripts/path_classes.tcl
	@$(call path_classes_rect,routed,$<,$(COMBINER_RECT)/final_slow.spef,$(RECT_CHECKS))

# The same run must fail on a patched copy of the script, with a class
# whose pins match nothing and one that no path takes, and on the routed
# top without its parasitics or with the partition's
path-classes-rect-fault: $(COMBINER_RECT)/resize.odb $(COMBINER_RECT)/final.odb $(CHANNEL_RECT_VIEWS) \
	scripts/path_classes.tcl tests/faults/path_class_unmatched_top.patch
	@rm -rf $(RECT_FAULTS)/paths
	@mkdir -p $(RECT_FAULTS)/paths
	@patch -s -o - scripts/path_classes.tcl < tests/faults/path_class_unmatched_top.patch > $(RECT_FAULTS)/paths/path_classes.tcl
	@if ( $(call path_classes_rect,placed,$(COMBINER_RECT)/resize.odb,,$(RECT_FAULTS)/paths/unmatched,$(RECT_FAULTS)/paths/path_classes.tcl) ) \
		> /dev/null; then echo "path classes passed with classes that match no path"; exit 1; fi
	@grep "^FAIL sram_read: pins .* matches nothing" $(RECT_FAULTS)/paths/unmatched/classes_placed.log
	@grep "^FAIL adc_inputs: no constrained setup path" $(RECT_FAULTS)/paths/unmatched/classes_placed.log
	@if ( $(call path_classes_rect,routed,$(COMBINER_RECT)/final.odb,$(RECT_FAULTS)/paths/missing.spef,$(RECT_FAULTS)/paths/missing) ) \
		> /dev/null; then echo "path classes passed without parasitics"; exit 1; fi
	@grep "^PATH CLASSES FAIL: .* is missing" $(RECT_FAULTS)/paths/missing/classes_routed.log
	@if ( $(call path_classes_rect,routed,$(COMBINER_RECT)/final.odb,$(CHANNEL_ECO)/final_slow.spef,$(RECT_FAULTS)/paths/foreign) ) \
		> /dev/null; then echo "path classes passed with another layout's parasitics"; exit 1; fi
	@grep "^FAIL parasitics: .* drivers have no parasitics" $(RECT_FAULTS)/paths/foreign/classes_routed.log
	@echo "path classes failed on each of the four faults"

# Paths into and out of the partitions at the routed top against the
# budgets of signoff/channel_rect.toml, at the slow corner on the extracted
# wires, with the top's hold buffers in the paths
# $(call partition_budgets_rect,LIST,LOG,MODE)
partition_budgets_rect = BUDGET_LIST=$(1) BUDGET_DEF=$(COMBINER_RECT)/final.def BUDGET_SPEF=$(COMBINER_RECT)/final_slow.spef \
	BUDGET_MODE=$(3) FLOW_KIT=$(ECO_KIT) FLOW_SDC=constraints/combiner/$(3).sdc FLOW_PARTITION_BUILD=$(CHANNEL_ECO) \
	$(call grade_layout_check,scripts/partition_budgets.tcl,$(2))
RECT_BUDGET_INPUTS := $(COMBINER_RECT)/final.def $(COMBINER_RECT)/final_slow.spef $(CHANNEL_RECT_VIEWS) $(KIT_UPDATE) \
	signoff/channel_rect.toml scripts/port_budgets.py scripts/partition_budgets.tcl

partition-budgets-rect: $(RECT_BUDGET_INPUTS)
	@mkdir -p $(RECT_CHECKS)
	@status=0; for mode in func shift; do \
		echo "partition budgets of the rectangular top in $$mode mode"; \
		python3 scripts/port_budgets.py signoff/channel_rect.toml $$mode > $(RECT_CHECKS)/budgets_$$mode.txt || exit 1; \
		$(call partition_budgets_rect,$(RECT_CHECKS)/budgets_$$mode.txt,$(RECT_CHECKS)/partition_budgets_$$mode.log,$$mode) \
			|| status=1; \
		grep -E "$(PARTITION_BUDGETS_LINES)" $(RECT_CHECKS)/partition_budgets_$$mode.log || status=1; \
	done; exit $$status

# The same check must fail with every input budget and the link outputs'
# cut to 1.0 ns, on the ADC, reset and link pins that meet their own
# budgets, with the scan inputs' shift budget cut to 1.0 ns, and with a
# budget on scan_en, which case analysis holds, so that no path reaches it
partition-budgets-rect-fault: $(RECT_BUDGET_INPUTS)
	@rm -rf $(RECT_FAULTS)/budgets
	@mkdir -p $(RECT_FAULTS)/budgets
	@python3 scripts/port_budgets.py signoff/channel_rect.toml func \
		| awk '$$2 == "input" || $$1 == "link_*" { $$3 = "1.0" } { print }' > $(RECT_FAULTS)/budgets/cut.txt
	@if $(call partition_budgets_rect,$(RECT_FAULTS)/budgets/cut.txt,$(RECT_FAULTS)/budgets/cut.log,func); then \
		echo "the partition budgets passed budgets cut to 1.0 ns"; exit 1; fi
	@for group in 'adc_\*' 'rst_n'; do \
		grep -E -m1 "^FAIL $$group: u_channel[0-3]/[a-z_]+(\[[0-9]+\])? arrives at [0-9.]+ ns, over its budget of 1.0 ns" \
			$(RECT_FAULTS)/budgets/cut.log || { echo "no input of $$group failed its cut budget"; exit 1; }; \
	done
	@grep -E -m1 "^FAIL link_\*: u_channel[0-3]/link_[a-z]+(\[[0-9]+\])? needs [0-9.]+ ns, over its budget of 1.0 ns" \
		$(RECT_FAULTS)/budgets/cut.log || { echo "no link output failed its cut budget"; exit 1; }
	@grep "^PARTITION BUDGETS FAIL" $(RECT_FAULTS)/budgets/cut.log
	@python3 scripts/port_budgets.py signoff/channel_rect.toml shift | awk '$$1 == "scan_in*" { $$3 = "1.0" } { print }' \
		> $(RECT_FAULTS)/budgets/shift.txt
	@if $(call partition_budgets_rect,$(RECT_FAULTS)/budgets/shift.txt,$(RECT_FAULTS)/budgets/shift.log,shift); then \
		echo "the partition budgets passed scan inputs cut to 1.0 ns in scan shift"; exit 1; fi
	@grep -E -m1 "^FAIL scan_in\*: u_channel[0-3]/scan_in\[[0-9]+\] arrives at [0-9.]+ ns, over its budget of 1.0 ns" \
		$(RECT_FAULTS)/budgets/shift.log || { echo "no scan input failed its cut budget"; exit 1; }
	@{ echo "scan_en input 4.0"; python3 scripts/port_budgets.py signoff/channel_rect.toml func; } \
		> $(RECT_FAULTS)/budgets/unreached.txt
	@if $(call partition_budgets_rect,$(RECT_FAULTS)/budgets/unreached.txt,$(RECT_FAULTS)/budgets/unreached.log,func); then \
		echo "the partition budgets passed a pin that no path reaches"; exit 1; fi
	@grep "^FAIL unreached: no timed path reaches u_channel0/scan_en" $(RECT_FAULTS)/budgets/unreached.log \
		|| { echo "the partition budgets did not name scan_en as unreached"; exit 1; }
	@echo "the partition budgets failed on each of the three faults"

# Clock arrival at the routed top on a whole sign-off run's parasitics of
# the slow and fast corners, with the aim of cfg_clk's registers within
# 0.1 ns of core_clk's
RECT_SIGNOFF ?= $(BUILD)/signoff/combiner_rect
CLOCK_RECT_SPEF_SLOW ?= $(RECT_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CLOCK_RECT_SPEF_FAST ?= $(RECT_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CLOCK_RECT_ENV := FLOW_KIT=$(ECO_KIT) FLOW_BUILD=$(COMBINER_RECT) FLOW_PARTITION_BUILD=$(CHANNEL_ECO) \
	CLOCK_SDC_DIR=constraints/combiner CLOCK_DB=$(COMBINER_RECT)/final.odb
# $(call clock_arrival_rect,CORNER,SPEF,FOLDER[,AIM])
clock_arrival_rect = echo "clock arrival of $(COMBINER_RECT)/final.odb at the $(1) corner with $(2)" && \
	$(CLOCK_RECT_ENV) CLOCK_CORNER=$(1) CLOCK_SPEF=$(2) CLOCK_REPORT=$(3)/clock_$(1).txt CLOCK_OFFSET_AIM_NS=$(or $(4),0.1) \
	$(call check_layout,scripts/clock_arrival.tcl,$(3)/clock_$(1).log,$(CLOCK_PATTERN))

clock-arrival-rect: $(COMBINER_RECT)/final.odb $(CHANNEL_RECT_VIEWS) scripts/clock_arrival.tcl
	@mkdir -p $(RECT_CHECKS)
	@status=0; \
		( $(call clock_arrival_rect,slow,$(CLOCK_RECT_SPEF_SLOW),$(RECT_CHECKS)) ) || status=1; \
		( $(call clock_arrival_rect,fast,$(CLOCK_RECT_SPEF_FAST),$(RECT_CHECKS)) ) || status=1; \
		exit $$status

# The same run must fail when the top's parasitics are missing, and with
# the flow's slow extraction under an aim of 0.0 ns
clock-arrival-rect-fault: $(COMBINER_RECT)/final.odb $(COMBINER_RECT)/final_slow.spef $(CHANNEL_RECT_VIEWS) scripts/clock_arrival.tcl
	@rm -rf $(RECT_FAULTS)/clock
	@mkdir -p $(RECT_FAULTS)/clock/missing $(RECT_FAULTS)/clock/aim
	@if ( $(call clock_arrival_rect,slow,$(RECT_FAULTS)/clock/missing.spef,$(RECT_FAULTS)/clock/missing) ) > /dev/null; then \
		echo "clock arrival passed without the top's parasitics"; exit 1; fi
	@grep "^CLOCK ARRIVAL FAIL: .*missing.spef is missing" $(RECT_FAULTS)/clock/missing/clock_slow.log
	@if ( $(call clock_arrival_rect,slow,$(COMBINER_RECT)/final_slow.spef,$(RECT_FAULTS)/clock/aim,0.0) ) \
		> /dev/null; then echo "clock arrival passed an offset over an aim of 0.0 ns"; exit 1; fi
	@grep "^FAIL offset: .* over the aim of 0.000 ns" $(RECT_FAULTS)/clock/aim/clock_slow.log
	@echo "clock arrival failed on each of the two faults"

# Routed top against release 1.1's sources, with the partitions as black
# boxes, scan_en and test_mode at 0, and the hints of its own synthesis
equivalence-rect: $(COMBINER_RECT)/final.v $(RELEASE_11_INPUTS) tools/combiner.eqcheck.yaml
	$(call equivalence,combiner,$(COMBINER_RECT)/equivalence,$(COMBINER_RECT)/final.v,$(RELEASE_11_COMBINER_BOXED_RTL),$(COMBINER_RECT)/stages)

equivalence-rect-fault: $(COMBINER_RECT)/final.v $(RELEASE_11_INPUTS) tools/combiner.eqcheck.yaml $(FAULT_INPUTS)
	$(call grade_equivalence_fault,combiner,$(RECT_FAULTS)/equivalence,$(COMBINER_RECT)/final.v,$(RELEASE_11_COMBINER_BOXED_RTL),$(COMBINER_RECT)/stages,u_multiplier.low_ii[12])

# Placed top, the last netlist of the flow through global placement, against
# the same sources
$(RECT_CHECKS)/place.v: $(COMBINER_RECT)/place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(COMBINER_RECT_ENV) CHECK_LEVEL=combiner CHECK_DB=$< CHECK_NETLIST=$@ $(call lay_out,scripts/write_netlist.tcl,$(@D)/netlist.log)

equivalence-rect-placed: $(RECT_CHECKS)/place.v $(RELEASE_11_INPUTS) tools/combiner.eqcheck.yaml
	$(call equivalence,combiner,$(COMBINER_RECT)/equivalence_placed,$(RECT_CHECKS)/place.v,$(RELEASE_11_COMBINER_BOXED_RTL),$(COMBINER_RECT)/stages)

equivalence-rect-placed-fault: $(RECT_CHECKS)/place.v $(RELEASE_11_INPUTS) tools/combiner.eqcheck.yaml $(FAULT_INPUTS)
	$(call grade_equivalence_fault,combiner,$(RECT_FAULTS)/equivalence_placed,$(RECT_CHECKS)/place.v,$(RELEASE_11_COMBINER_BOXED_RTL),$(COMBINER_RECT)/stages,u_multiplier.high_rr[10])
