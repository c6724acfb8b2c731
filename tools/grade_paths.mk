# Release 2.0 timing by path class and flat timing
#
# Included at the end of the Makefile, after tools/checks.mk and grade.mk,
# whose macros and variables it uses.

PATHS_111 := $(CHECKS)/paths_$(GRADE)
PATHS_PATTERN := ^PATH CLASSES|^FAIL|^every|^timing|^class |^[a-z_]+ +-?[0-9]+\.[0-9]+ 

.PHONY: path-classes-111 path-classes-channel-111 path-classes-combiner-111 path-classes-channel-111-placed \
	path-classes-channel-111-routed path-classes-combiner-111-placed path-classes-combiner-111-routed \
	path-classes-111-fault flat-timing-111 flat-timing-111-fault

# $(call path_classes,LEVEL,STAGE,DATABASE,SPEF,NAME[,SCRIPT]): the worst
# setup path of each class of one level at one stage, on the placement
# estimates or on the slow corner's extraction
path_classes = mkdir -p $(dir $(PATHS_111)/$(5)) && echo "path classes of $(3) ($(2))" && \
	PATHS_LEVEL=$(1) PATHS_STAGE=$(2) PATHS_DB=$(3) PATHS_SPEF=$(4) PATHS_LAYER_RC=$(ECO_KIT)/layer_rc.tcl \
	PATHS_SDC=constraints/$(1)_$(GRADE)/func.sdc PATHS_PARTITION_VIEWS=$(CHANNEL_111) PATHS_REPORT=$(PATHS_111)/$(5).rpt \
	$(call check_layout,$(or $(6),scripts/path_classes.tcl),$(PATHS_111)/$(5).log,$(PATHS_PATTERN))

path-classes-111: path-classes-channel-111 path-classes-combiner-111
path-classes-channel-111: path-classes-channel-111-placed path-classes-channel-111-routed
path-classes-combiner-111: path-classes-combiner-111-placed path-classes-combiner-111-routed

path-classes-channel-111-placed: $(CHANNEL_111)/detail.odb
	@$(call path_classes,channel,placed,$<,,channel_placed)

path-classes-channel-111-routed: $(CHANNEL_111)/final.odb
	@$(call path_classes,channel,routed,$<,$(CHANNEL_111)/final_slow.spef,channel_routed)

path-classes-combiner-111-placed: $(COMBINER_111)/resize.odb $(CHANNEL_111_VIEWS)
	@$(call path_classes,combiner,placed,$<,,combiner_placed)

path-classes-combiner-111-routed: $(COMBINER_111)/final.odb $(CHANNEL_111_VIEWS)
	@$(call path_classes,combiner,routed,$<,$(COMBINER_111)/final_slow.spef,combiner_routed)

# The same run must fail on a patched copy of the script, with one class
# whose pins match nothing and one that no path takes, and on the routed
# partition without its parasitics or with release 1.0's, which lack the
# grade's nets
path-classes-111-fault: $(CHANNEL_111)/detail.odb $(CHANNEL_111)/final.odb $(CHANNEL_ECO)/final.odb
	@mkdir -p $(PATHS_111)/fault
	@patch -s -o - scripts/path_classes.tcl < tests/faults/path_class_unmatched.patch > $(PATHS_111)/fault/path_classes.tcl
	@if ( $(call path_classes,channel,placed,$(CHANNEL_111)/detail.odb,,fault/unmatched,$(PATHS_111)/fault/path_classes.tcl) ) \
		> /dev/null; then echo "path classes passed with classes that match no path"; exit 1; fi
	@grep "^FAIL sram_read: pins .* matches nothing" $(PATHS_111)/fault/unmatched.log
	@grep "^FAIL adc_inputs: no constrained setup path" $(PATHS_111)/fault/unmatched.log
	@if ( $(call path_classes,channel,routed,$(CHANNEL_111)/final.odb,$(PATHS_111)/fault/missing.spef,fault/missing) ) \
		> /dev/null; then echo "path classes passed without parasitics"; exit 1; fi
	@grep "^PATH CLASSES FAIL: .* is missing" $(PATHS_111)/fault/missing.log
	@if ( $(call path_classes,channel,routed,$(CHANNEL_111)/final.odb,$(CHANNEL_ECO)/final_slow.spef,fault/foreign) ) \
		> /dev/null; then echo "path classes passed with another layout's parasitics"; exit 1; fi
	@grep "^FAIL parasitics: .* drivers have no parasitics" $(PATHS_111)/fault/foreign.log
	@echo "path classes failed on each of the four faults"

# Flat timing of the grade's routed levels at 9.0 ns, each with the flow's
# extraction of its own RC corner: setup at the slow corner, hold at the
# fast, and recovery and removal at the phase_data flops, of which the
# repair may have sized some up
FLAT_111 := $(CHECKS)/flat_$(GRADE)
FLAT_111_ENV := FLAT_PHASE_DATA_RESET=1 FLAT_SDC=constraints/combiner_$(GRADE)/func.sdc \
	FLAT_PHASE_DATA_MASTERS="sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2"

flat-timing-111: $(CHANNEL_111)/final.odb $(COMBINER_111)/final.odb
	@export $(FLAT_111_ENV) && \
		$(call flat_timing,$(CHANNEL_111)/final.v,$(CHANNEL_111)/final_slow.spef,$(CHANNEL_111)/final_fast.spef,$(COMBINER_111)/final.v,$(COMBINER_111)/final_slow.spef,$(COMBINER_111)/final_fast.spef,$(FLAT_111))

# The same run must fail without the partition's slow parasitics, with the
# partition's parasitics read for the top's, and on a copy of the top's
# netlist in which one phase_data flop has its reset on a tie-high net
flat-timing-111-fault: $(CHANNEL_111)/final.odb $(COMBINER_111)/final.odb tests/faults/phase_data_reset_tied.tcl
	@mkdir -p $(FLAT_111)_fault
	@if ( export $(FLAT_111_ENV) && \
		$(call flat_timing,$(CHANNEL_111)/final.v,$(FLAT_111)_fault/missing.spef,$(CHANNEL_111)/final_fast.spef,$(COMBINER_111)/final.v,$(COMBINER_111)/final_slow.spef,$(COMBINER_111)/final_fast.spef,$(FLAT_111)_fault/missing) ) \
		> /dev/null; then echo "flat timing passed without the partition's parasitics"; exit 1; fi
	@grep "^FLAT TIMING FAIL: .* is missing" $(FLAT_111)_fault/missing/timing.log
	@if ( export $(FLAT_111_ENV) && \
		$(call flat_timing,$(CHANNEL_111)/final.v,$(CHANNEL_111)/final_slow.spef,$(CHANNEL_111)/final_fast.spef,$(COMBINER_111)/final.v,$(CHANNEL_111)/final_slow.spef,$(CHANNEL_111)/final_fast.spef,$(FLAT_111)_fault/foreign) ) \
		> /dev/null; then echo "flat timing passed with the partition's parasitics for the top's"; exit 1; fi
	@grep "^FAIL parasitics: .* drivers have no parasitics" $(FLAT_111)_fault/foreign/timing.log
	@tclsh tests/faults/phase_data_reset_tied.tcl $(COMBINER_111)/final.v $(FLAT_111)_fault/final.v
	@if ( export $(FLAT_111_ENV) && \
		$(call flat_timing,$(CHANNEL_111)/final.v,$(CHANNEL_111)/final_slow.spef,$(CHANNEL_111)/final_fast.spef,$(FLAT_111)_fault/final.v,$(COMBINER_111)/final_slow.spef,$(COMBINER_111)/final_fast.spef,$(FLAT_111)_fault/tied) ) \
		> /dev/null; then echo "flat timing passed with a phase_data reset tied high"; exit 1; fi
	@grep "^FAIL reset: 1 of 48 phase_data flops are not on the core reset" $(FLAT_111)_fault/tied/timing.log
	@echo "flat timing failed on each of the three faults"

# Clock arrival at the grade's routed top on sign-off's parasitics of the
# slow and fast corners, with the aim of cfg_clk's registers within 0.1 ns
# of core_clk's
GRADE_SIGNOFF ?= $(BUILD)/signoff/combiner_$(GRADE)
CLOCK_111_SPEF_SLOW ?= $(GRADE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CLOCK_111_SPEF_FAST ?= $(GRADE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CLOCK_111_ENV := FLOW_KIT=$(ECO_KIT) FLOW_BUILD=$(COMBINER_111) FLOW_PARTITION_BUILD=$(CHANNEL_111) \
	CLOCK_SDC_DIR=constraints/combiner_$(GRADE) CLOCK_DB=$(COMBINER_111)/final.odb
# $(call clock_arrival_111,CORNER,SPEF,FOLDER[,AIM])
clock_arrival_111 = echo "clock arrival of $(COMBINER_111)/final.odb at the $(1) corner with $(2)" && \
	$(CLOCK_111_ENV) CLOCK_CORNER=$(1) CLOCK_SPEF=$(2) CLOCK_REPORT=$(3)/$(1).txt CLOCK_OFFSET_AIM_NS=$(or $(4),0.1) \
	$(call check_layout,scripts/clock_arrival.tcl,$(3)/$(1).log,$(CLOCK_PATTERN))

.PHONY: clock-arrival-111 clock-arrival-111-fault
clock-arrival-111: $(COMBINER_111)/final.odb $(CHANNEL_111_VIEWS) scripts/clock_arrival.tcl
	@mkdir -p $(CHECKS)/clock_$(GRADE)
	@status=0; \
		( $(call clock_arrival_111,slow,$(CLOCK_111_SPEF_SLOW),$(CHECKS)/clock_$(GRADE)) ) || status=1; \
		( $(call clock_arrival_111,fast,$(CLOCK_111_SPEF_FAST),$(CHECKS)/clock_$(GRADE)) ) || status=1; \
		exit $$status

# The same run must fail when the top's parasitics are missing, and with
# the flow's slow extraction under an aim of 0.0 ns
clock-arrival-111-fault: $(COMBINER_111)/final.odb $(COMBINER_111)/final_slow.spef $(CHANNEL_111_VIEWS) scripts/clock_arrival.tcl
	@rm -rf $(CHECKS)/clock_$(GRADE)_fault
	@mkdir -p $(CHECKS)/clock_$(GRADE)_fault/missing $(CHECKS)/clock_$(GRADE)_fault/aim
	@if ( $(call clock_arrival_111,slow,$(CHECKS)/clock_$(GRADE)_fault/missing.spef,$(CHECKS)/clock_$(GRADE)_fault/missing) ) \
		> /dev/null; then echo "clock arrival passed without the top's parasitics"; exit 1; fi
	@grep "^CLOCK ARRIVAL FAIL: .*missing.spef is missing" $(CHECKS)/clock_$(GRADE)_fault/missing/slow.log
	@if ( $(call clock_arrival_111,slow,$(COMBINER_111)/final_slow.spef,$(CHECKS)/clock_$(GRADE)_fault/aim,0.0) ) \
		> /dev/null; then echo "clock arrival passed an offset over an aim of 0.0 ns"; exit 1; fi
	@grep "^FAIL offset: .* over the aim of 0.000 ns" $(CHECKS)/clock_$(GRADE)_fault/aim/slow.log
	@echo "clock arrival failed on each of the two faults"
