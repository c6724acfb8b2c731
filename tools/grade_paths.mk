# Timing by path class, flat timing and clock arrival of the L block's new
# implementations
#
# Included at the end of the Makefile, after tools/checks.mk and grade.mk,
# whose macros and variables it uses. Release 2.0's grade takes the path
# classes and clock arrival here, and lp_checks.mk the power revision.

PATHS_PATTERN := ^PATH CLASSES|^FAIL|^every|^timing|^class |^[a-z_]+ +-?[0-9]+\.[0-9]+ 

# $(call derivative_paths,NAME,SUFFIX,CHANNEL_SDC,COMBINER_SDC) defines the
# path classes of the levels CHANNEL_NAME and COMBINER_NAME of
# derivative.mk and the clock arrival at the routed top, each with its
# fault, with the constraint folders of each level. The clock arrival
# reads CLOCK_NAME_SPEF_SLOW and CLOCK_NAME_SPEF_FAST.
define derivative_paths
PATHS_$(1) := $$(CHECKS)/paths_$(2)
SDC_$(1)_channel := $(3)
SDC_$(1)_combiner := $(4)

.PHONY: path-classes-$(2) path-classes-channel-$(2) path-classes-combiner-$(2) path-classes-channel-$(2)-placed \
	path-classes-channel-$(2)-routed path-classes-combiner-$(2)-placed path-classes-combiner-$(2)-routed \
	path-classes-$(2)-fault

# $$(call path_classes_$(2),LEVEL,STAGE,DATABASE,SPEF,NAME[,SCRIPT]): the worst
# setup path of each class of one level at one stage, on the placement
# estimates or on the slow corner's extraction
path_classes_$(2) = mkdir -p $$(dir $$(PATHS_$(1))/$$(5)) && echo "path classes of $$(3) ($$(2))" && \
	PATHS_LEVEL=$$(1) PATHS_STAGE=$$(2) PATHS_DB=$$(3) PATHS_SPEF=$$(4) PATHS_LAYER_RC=$$(ECO_KIT)/layer_rc.tcl \
	PATHS_SDC=$$(SDC_$(1)_$$(1))/func.sdc PATHS_PARTITION_VIEWS=$$(CHANNEL_$(1)) PATHS_REPORT=$$(PATHS_$(1))/$$(5).rpt \
	$$(call check_layout,$$(or $$(6),scripts/path_classes.tcl),$$(PATHS_$(1))/$$(5).log,$$(PATHS_PATTERN))

path-classes-$(2): path-classes-channel-$(2) path-classes-combiner-$(2)
path-classes-channel-$(2): path-classes-channel-$(2)-placed path-classes-channel-$(2)-routed
path-classes-combiner-$(2): path-classes-combiner-$(2)-placed path-classes-combiner-$(2)-routed

path-classes-channel-$(2)-placed: $$(CHANNEL_$(1))/detail.odb
	@$$(call path_classes_$(2),channel,placed,$$<,,channel_placed)

path-classes-channel-$(2)-routed: $$(CHANNEL_$(1))/final.odb
	@$$(call path_classes_$(2),channel,routed,$$<,$$(CHANNEL_$(1))/final_slow.spef,channel_routed)

path-classes-combiner-$(2)-placed: $$(COMBINER_$(1))/resize.odb $$(CHANNEL_$(1)_VIEWS)
	@$$(call path_classes_$(2),combiner,placed,$$<,,combiner_placed)

path-classes-combiner-$(2)-routed: $$(COMBINER_$(1))/final.odb $$(CHANNEL_$(1)_VIEWS)
	@$$(call path_classes_$(2),combiner,routed,$$<,$$(COMBINER_$(1))/final_slow.spef,combiner_routed)

# The same run must fail on a patched copy of the script, with one class
# whose pins match nothing and one that no path takes, and on the routed
# partition without its parasitics or with release 1.2's, which lack the
# derivative's nets
path-classes-$(2)-fault: $$(CHANNEL_$(1))/detail.odb $$(CHANNEL_$(1))/final.odb $$(CHANNEL_ECO)/final.odb
	@mkdir -p $$(PATHS_$(1))/fault
	@patch -s -o - scripts/path_classes.tcl < tests/faults/path_class_unmatched.patch > $$(PATHS_$(1))/fault/path_classes.tcl
	@if ( $$(call path_classes_$(2),channel,placed,$$(CHANNEL_$(1))/detail.odb,,fault/unmatched,$$(PATHS_$(1))/fault/path_classes.tcl) ) \
		> /dev/null; then echo "path classes passed with classes that match no path"; exit 1; fi
	@grep "^FAIL sram_read: pins .* matches nothing" $$(PATHS_$(1))/fault/unmatched.log
	@grep "^FAIL adc_inputs: no constrained setup path" $$(PATHS_$(1))/fault/unmatched.log
	@if ( $$(call path_classes_$(2),channel,routed,$$(CHANNEL_$(1))/final.odb,$$(PATHS_$(1))/fault/missing.spef,fault/missing) ) \
		> /dev/null; then echo "path classes passed without parasitics"; exit 1; fi
	@grep "^PATH CLASSES FAIL: .* is missing" $$(PATHS_$(1))/fault/missing.log
	@if ( $$(call path_classes_$(2),channel,routed,$$(CHANNEL_$(1))/final.odb,$$(CHANNEL_ECO)/final_slow.spef,fault/foreign) ) \
		> /dev/null; then echo "path classes passed with another layout's parasitics"; exit 1; fi
	@grep "^FAIL parasitics: .* drivers have no parasitics" $$(PATHS_$(1))/fault/foreign.log
	@echo "path classes failed on each of the four faults"

# Clock arrival at the routed top on sign-off's parasitics of the slow and
# fast corners, with the aim of cfg_clk's registers within 0.1 ns of
# core_clk's
.PHONY: clock-arrival-$(2) clock-arrival-$(2)-fault
CLOCK_$(1)_ENV := FLOW_KIT=$$(ECO_KIT) FLOW_BUILD=$$(COMBINER_$(1)) FLOW_PARTITION_BUILD=$$(CHANNEL_$(1)) \
	CLOCK_SDC_DIR=$(4) CLOCK_DB=$$(COMBINER_$(1))/final.odb
# $$(call clock_arrival_$(2),CORNER,SPEF,FOLDER[,AIM])
clock_arrival_$(2) = echo "clock arrival of $$(COMBINER_$(1))/final.odb at the $$(1) corner with $$(2)" && \
	$$(CLOCK_$(1)_ENV) CLOCK_CORNER=$$(1) CLOCK_SPEF=$$(2) CLOCK_REPORT=$$(3)/$$(1).txt CLOCK_OFFSET_AIM_NS=$$(or $$(4),0.1) \
	$$(call check_layout,scripts/clock_arrival.tcl,$$(3)/$$(1).log,$$(CLOCK_PATTERN))

clock-arrival-$(2): $$(COMBINER_$(1))/final.odb $$(CHANNEL_$(1)_VIEWS) scripts/clock_arrival.tcl
	@mkdir -p $$(CHECKS)/clock_$(2)
	@status=0; \
		( $$(call clock_arrival_$(2),slow,$$(CLOCK_$(1)_SPEF_SLOW),$$(CHECKS)/clock_$(2)) ) || status=1; \
		( $$(call clock_arrival_$(2),fast,$$(CLOCK_$(1)_SPEF_FAST),$$(CHECKS)/clock_$(2)) ) || status=1; \
		exit $$$$status

# The same run must fail when the top's parasitics are missing, and with
# the flow's slow extraction under an aim of 0.0 ns
clock-arrival-$(2)-fault: $$(COMBINER_$(1))/final.odb $$(COMBINER_$(1))/final_slow.spef $$(CHANNEL_$(1)_VIEWS) scripts/clock_arrival.tcl
	@rm -rf $$(CHECKS)/clock_$(2)_fault
	@mkdir -p $$(CHECKS)/clock_$(2)_fault/missing $$(CHECKS)/clock_$(2)_fault/aim
	@if ( $$(call clock_arrival_$(2),slow,$$(CHECKS)/clock_$(2)_fault/missing.spef,$$(CHECKS)/clock_$(2)_fault/missing) ) \
		> /dev/null; then echo "clock arrival passed without the top's parasitics"; exit 1; fi
	@grep "^CLOCK ARRIVAL FAIL: .*missing.spef is missing" $$(CHECKS)/clock_$(2)_fault/missing/slow.log
	@if ( $$(call clock_arrival_$(2),slow,$$(COMBINER_$(1))/final_slow.spef,$$(CHECKS)/clock_$(2)_fault/aim,0.0) ) \
		> /dev/null; then echo "clock arrival passed an offset over an aim of 0.0 ns"; exit 1; fi
	@grep "^FAIL offset: .* over the aim of 0.000 ns" $$(CHECKS)/clock_$(2)_fault/aim/slow.log
	@echo "clock arrival failed on each of the two faults"
endef

# Release 2.0: the 111 MHz grade
$(eval $(call derivative_paths,111,$(GRADE),constraints/channel_$(GRADE),constraints/combiner_$(GRADE)))

# Flat timing of the grade's routed levels at 9.0 ns, each with the flow's
# extraction of its own RC corner: setup at the slow corner, hold at the
# fast, and recovery and removal at the phase_data flops, of which the
# repair may have sized some up
.PHONY: flat-timing-111 flat-timing-111-fault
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

# Sign-off's parasitics of the grade's top for its clock arrival
GRADE_SIGNOFF ?= $(BUILD)/signoff/combiner_$(GRADE)
CLOCK_111_SPEF_SLOW ?= $(GRADE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CLOCK_111_SPEF_FAST ?= $(GRADE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
