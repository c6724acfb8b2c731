# Project checks beyond the sign-off command
#
# Included at the end of the Makefile, after the layout and simulation rules,
# whose variables it uses. Every check writes its logs under build/checks.

CHECKS := $(BUILD)/checks
CHECK_SIM := poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify --timescale 1ns/1ps \
	-DFUNCTIONAL

# The routed top level once the flow writes it, else its placed netlist
COMBINER_NETLIST = $(if $(wildcard $(COMBINER)/final.v),$(COMBINER)/final.v,$(CHECKS)/combiner/place.v)
COMBINER_SPEF_SLOW = $(if $(wildcard $(COMBINER)/final.v),$(VIEWS)/combiner/combiner_max.spef)
COMBINER_SPEF_FAST = $(if $(wildcard $(COMBINER)/final.v),$(VIEWS)/combiner/combiner_min.spef)

# The partition's parasitics for flat timing: the hand-off views' extraction
# at maximum RC for the slow corner and minimum RC for the fast corner, as
# sign-off times them, or a sign-off run's parasitics of each corner
PARTITION_SPEF_SLOW ?= $(VIEWS)/channel/channel_max.spef
PARTITION_SPEF_FAST ?= $(VIEWS)/channel/channel_min.spef

# Sign-off runs whose IR drop figures the targets read
TARGETS_SIGNOFF ?= channel:$(BUILD)/signoff/channel/report.json combiner:$(BUILD)/signoff/combiner/report.json

.PHONY: checks checks-faults scan-shift-channel scan-shift-combiner scan-shift-fault xcheck xcheck-fault \
	flat-timing flat-timing-fault targets targets-fault checks-eco scan-shift-channel-eco scan-shift-combiner-eco \
	xcheck-eco flat-timing-eco targets-eco clock-arrival clock-arrival-fault xcheck-phase-reset xcheck-phase-reset-fault \
	axi-paths axi-paths-fault checks-metal-eco scan-shift-combiner-metal-eco xcheck-metal-eco xcheck-metal-eco-fault \
	flat-timing-metal-eco flat-timing-metal-eco-fault targets-metal-eco banned-metal-eco

checks: scan-shift-channel scan-shift-combiner xcheck flat-timing targets
checks-faults: scan-shift-fault xcheck-fault flat-timing-fault targets-fault

$(CHANNEL)/final.v $(CHANNEL)/final.spef: $(CHANNEL)/final.odb

$(CHECKS)/combiner/place.v: $(COMBINER)/place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=combiner CHECK_DB=$< CHECK_NETLIST=$@ $(call lay_out,scripts/write_netlist.tcl,$(@D)/netlist.log)

# $(call check_layout,SCRIPT,LOG,PATTERN): run a check script in the layout
# tool, print the log's lines that match, and keep the script's exit code
check_layout = FLOW_HOOKS=$(TOOL_HOOKS) laypnr -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1; \
	status=$$?; grep -E "$(3)" $(2); test $$status -eq 0

# $(call trace_chains,LEVEL,NETLISTS,FOLDER)
trace_chains = mkdir -p $(3) && echo "tracing the chains of $(1) in $(2)" && \
	CHECK_LEVEL=$(1) CHECK_NETLISTS="$(2)" CHECK_CHAINS=$(3)/chains.txt \
	$(call check_layout,scripts/scan_chains.tcl,$(3)/chains.log,^FAIL|^chain|^scan chain)

# $(call shift_chains,DEFINES,NETLISTS,FOLDER): shift through every chain,
# printing the bench's progress, and pass on its verdict alone
shift_chains = echo "shifting through $(2)" && \
	{ $(CHECK_SIM) $(1) $(BENCH_KIT) $(2) scripts/scan_shift_tb.sv --top scan_shift_tb +chains=$(3)/chains.txt; \
	echo $$? > $(3)/shift.status; } 2>&1 | tee $(3)/shift.log | grep --line-buffered -v "timing check\|^- "; \
	test "$$(cat $(3)/shift.status)" = 0 && grep -qx "SCAN SHIFT PASS" $(3)/shift.log

# Scan shift through the routed partition's chains
scan-shift-channel: $(CHANNEL)/final.v
	@$(call trace_chains,channel,$<,$(CHECKS)/channel)
	@$(call shift_chains,,$<,$(CHECKS)/channel)

# Scan shift through the top's chains, flat with the partitions' netlists
scan-shift-combiner: $(CHANNEL)/final.v $(COMBINER_NETLIST)
	@$(call trace_chains,combiner,$^,$(CHECKS)/combiner)
	@$(call shift_chains,-DCOMBINER,$^,$(CHECKS)/combiner)

# The shift must fail on a copy of the partition's netlist with one scan
# enable tied low, which the trace cannot see
scan-shift-fault: $(CHANNEL)/final.v
	@mkdir -p $(CHECKS)/fault_scan
	@tclsh tests/faults/check_scan_enable.tcl $< $(CHECKS)/fault_scan/final.v
	@$(call trace_chains,channel,$(CHECKS)/fault_scan/final.v,$(CHECKS)/fault_scan)
	@if ( $(call shift_chains,,$(CHECKS)/fault_scan/final.v,$(CHECKS)/fault_scan) ) > /dev/null; then \
		echo "scan shift passed on the broken chain, so it misses the fault"; exit 1; fi
	@grep -E "^ERROR|^SCAN SHIFT FAIL" $(CHECKS)/fault_scan/shift.log

# $(call four_state,DEFINES,SOURCES,LOG): run the four-state bench and pass on
# its verdict alone
four_state = echo "four-state run of $(2)" && \
	{ $(CHECK_SIM) $(1) $(BENCH_KIT) $(2) scripts/xcheck_tb.sv --top xcheck_tb; echo $$? > $(3).status; } 2>&1 \
	| tee $(3) | grep --line-buffered -v "timing check\|^- \|warning"; \
	test "$$(cat $(3).status)" = 0 && grep -q "^XCHECK PASS" $(3)

# No unknown control output after reset, on the RTL and the synthesized netlists
xcheck: $(CHANNEL)/synth.v $(COMBINER)/synth.v
	@mkdir -p $(CHECKS)/xcheck
	@$(call four_state,,$(BENCH_RTL),$(CHECKS)/xcheck/rtl.log)
	@$(call four_state,-DNETLIST,$(CHANNEL)/synth.v $(COMBINER)/synth.v,$(CHECKS)/xcheck/netlist.log)

# The same run must fail on a copy of the RTL whose write response has no reset
xcheck-fault:
	@rm -rf $(CHECKS)/fault_xcheck
	@mkdir -p $(CHECKS)/fault_xcheck
	@cp -r rtl $(CHECKS)/fault_xcheck/
	@patch -s -p1 -d $(CHECKS)/fault_xcheck < tests/faults/check_bvalid_reset.patch
	@if ( $(call four_state,,$(addprefix $(CHECKS)/fault_xcheck/,$(BENCH_RTL)),$(CHECKS)/fault_xcheck/rtl.log) ) \
		> /dev/null; then echo "the four-state run passed without the reset, so it misses the fault"; exit 1; fi
	@grep -E "^ERROR|^XCHECK FAIL" $(CHECKS)/fault_xcheck/rtl.log

# Release 1.1: phase_data must also read 0 from reset to the first word and
# be known after it, on the patched RTL. Add -DNETLIST for a netlist.
xcheck-phase-reset: phase-reset-src
	@mkdir -p $(CHECKS)/xcheck_phase_reset
	@$(call four_state,-DPHASE_DATA_RESET,$(PHASE_RESET_RTL),$(CHECKS)/xcheck_phase_reset/rtl.log)

# The same run must fail on the release 1.0 RTL, on phase_data alone
xcheck-phase-reset-fault:
	@mkdir -p $(CHECKS)/fault_xcheck_phase_reset
	@if ( $(call four_state,-DPHASE_DATA_RESET,$(BENCH_RTL),$(CHECKS)/fault_xcheck_phase_reset/rtl.log) ) \
		> /dev/null; then echo "the four-state run passed the release 1.0 RTL, so it misses the fault"; exit 1; fi
	@if grep "^ERROR" $(CHECKS)/fault_xcheck_phase_reset/rtl.log | grep -v "phase_data"; then \
		echo "the four-state run failed on more than phase_data"; exit 1; fi
	@grep -E "^ERROR|^XCHECK FAIL" $(CHECKS)/fault_xcheck_phase_reset/rtl.log
	@grep -q "^XCHECK FAIL: phase_data" $(CHECKS)/fault_xcheck_phase_reset/rtl.log

# Flat timing of the top with the routed partitions, in functional mode
FLAT_PATTERN := ^FAIL|^FLAT|^note|^every|^(setup|hold) at|^  [a-z]|^ +-?[0-9]+\.[0-9]+  |^clock arrival|^core reset|^(recovery|removal) at

# $(call flat_timing,PARTITION_NETLIST,PARTITION_SPEF_SLOW,PARTITION_SPEF_FAST,TOP_NETLIST,TOP_SPEF_SLOW,TOP_SPEF_FAST,FOLDER)
flat_timing = mkdir -p $(7) && echo "flat timing of $(4) with $(1)" && \
	FLAT_PARTITION_NETLIST=$(1) FLAT_PARTITION_SPEF_SLOW=$(2) FLAT_PARTITION_SPEF_FAST=$(3) \
	FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF_SLOW="$(5)" FLAT_TOP_SPEF_FAST="$(6)" FLAT_REPORT=$(7)/timing.rpt \
	$(call check_layout,scripts/flat_timing.tcl,$(7)/timing.log,$(FLAT_PATTERN))

flat-timing: $(CHANNEL)/final.v $(PARTITION_SPEF_SLOW) $(PARTITION_SPEF_FAST) $(COMBINER_NETLIST) $(COMBINER_SPEF_SLOW) $(COMBINER_SPEF_FAST)
	@$(call flat_timing,$(CHANNEL)/final.v,$(PARTITION_SPEF_SLOW),$(PARTITION_SPEF_FAST),$(COMBINER_NETLIST),$(COMBINER_SPEF_SLOW),$(COMBINER_SPEF_FAST),$(CHECKS)/flat)

# The same run must fail when the partition's parasitics are missing, and
# the clock arrival must fail when the top's parasitics are left out, since
# the clocks then stay ideal
flat-timing-fault: $(CHANNEL)/final.v $(PARTITION_SPEF_SLOW) $(PARTITION_SPEF_FAST) $(COMBINER_NETLIST)
	@mkdir -p $(CHECKS)/fault_flat
	@if FLAT_PARTITION_NETLIST=$(CHANNEL)/final.v FLAT_PARTITION_SPEF_SLOW=$(CHECKS)/fault_flat/missing.spef \
		FLAT_PARTITION_SPEF_FAST=$(PARTITION_SPEF_FAST) \
		FLAT_TOP_NETLIST=$(COMBINER_NETLIST) FLAT_REPORT=$(CHECKS)/fault_flat/timing.rpt \
		$(call check_layout,scripts/flat_timing.tcl,$(CHECKS)/fault_flat/timing.log,^FLAT); then \
		echo "flat timing passed without the partition's parasitics"; exit 1; fi
	@if FLAT_PARTITION_NETLIST=$(CHANNEL)/final.v FLAT_PARTITION_SPEF_SLOW=$(PARTITION_SPEF_SLOW) \
		FLAT_PARTITION_SPEF_FAST=$(PARTITION_SPEF_FAST) \
		FLAT_TOP_NETLIST=$(COMBINER_NETLIST) FLAT_REPORT=$(CHECKS)/fault_flat/ideal.rpt \
		$(call check_layout,scripts/flat_timing.tcl,$(CHECKS)/fault_flat/ideal.log,^FLAT); then \
		echo "flat timing passed with ideal clocks"; exit 1; fi
	@grep "^FAIL clock arrival: .* is not propagated" $(CHECKS)/fault_flat/ideal.log

# Floorplan targets from the floorplan check of each level's floorplan and
# placement, then the IR drop of whole sign-off runs
TARGET_DATABASES := channel:floorplan:$(CHANNEL)/floorplan.odb channel:placed:$(CHANNEL)/detail.odb \
	combiner:floorplan:$(COMBINER)/floorplan.odb combiner:placed:$(COMBINER)/resize.odb
target_log = $(word 1,$(1)):$(word 2,$(1)):$(CHECKS)/targets/$(word 1,$(1))_$(word 2,$(1)).log
TARGET_LOGS := $(foreach entry,$(TARGET_DATABASES),$(call target_log,$(subst :, ,$(entry))))

targets: $(foreach entry,$(TARGET_DATABASES),$(word 3,$(subst :, ,$(entry))))
	@mkdir -p $(CHECKS)/targets
	@for entry in $(TARGET_DATABASES); do \
		level=$$(echo $$entry | cut -d: -f1); stage=$$(echo $$entry | cut -d: -f2); database=$$(echo $$entry | cut -d: -f3); \
		echo "floorplan check of $$level at $$stage: $$database"; \
		CHECK_LEVEL=$$level CHECK_DB=$$database FLOW_HOOKS=$(TOOL_HOOKS) laypnr -threads $(TOOL_THREADS) -no_splash -exit \
			scripts/check_floorplan.tcl > $(CHECKS)/targets/$${level}_$$stage.log 2>&1; \
	done
	@TARGETS_FLOORPLAN_LOGS="$(TARGET_LOGS)" \
		TARGETS_SIGNOFF="$(TARGETS_SIGNOFF)" tclsh scripts/check_targets.tcl

# The targets must fail on a partition whose IR drop of 3.2% takes the two
# levels' sum over 3%
targets-fault:
	@mkdir -p $(CHECKS)/targets
	@if TARGETS_FLOORPLAN_LOGS="$(TARGET_LOGS)" \
		TARGETS_SIGNOFF="channel:tests/cases/ir_over_share.json combiner:$(BUILD)/signoff/combiner/report.json" \
		tclsh scripts/check_targets.tcl > $(CHECKS)/targets/fault_ir.log; then \
		echo "the targets passed a partition IR drop of 3.2%"; exit 1; fi
	@grep "^FAIL IR drop of both levels" $(CHECKS)/targets/fault_ir.log

# Kit-update ECO: the same checks on the netlists and parasitics of its
# views, which make views-eco writes from the ECO's routed DEF. Flat timing
# reads the nominal extraction of both levels with the updated rules, as the
# frozen check reads the flow's nominal extraction.
ECO_CHANNEL_NETLIST := $(VIEWS)/channel_eco/channel.v
ECO_COMBINER_NETLIST := $(VIEWS)/combiner_eco/combiner.v
ECO_CHANNEL_SPEF_SLOW := $(VIEWS)/channel_eco/channel_max.spef
ECO_CHANNEL_SPEF_FAST := $(VIEWS)/channel_eco/channel_min.spef
ECO_COMBINER_SPEF_SLOW := $(VIEWS)/combiner_eco/combiner_max.spef
ECO_COMBINER_SPEF_FAST := $(VIEWS)/combiner_eco/combiner_min.spef
TARGETS_SIGNOFF_ECO := channel:$(BUILD)/signoff/channel_eco/report.json combiner:$(BUILD)/signoff/combiner_eco/report.json

checks-eco: scan-shift-channel-eco scan-shift-combiner-eco xcheck-eco flat-timing-eco targets-eco

scan-shift-channel-eco: $(ECO_CHANNEL_NETLIST)
	@$(call trace_chains,channel,$<,$(CHECKS)/channel_eco)
	@$(call shift_chains,,$<,$(CHECKS)/channel_eco)

scan-shift-combiner-eco: $(ECO_CHANNEL_NETLIST) $(ECO_COMBINER_NETLIST)
	@$(call trace_chains,combiner,$^,$(CHECKS)/combiner_eco)
	@$(call shift_chains,-DCOMBINER,$^,$(CHECKS)/combiner_eco)

# No unknown control output after reset, on the routed ECO netlists
xcheck-eco: $(ECO_CHANNEL_NETLIST) $(ECO_COMBINER_NETLIST)
	@mkdir -p $(CHECKS)/xcheck_eco
	@$(call four_state,-DNETLIST,$^,$(CHECKS)/xcheck_eco/netlist.log)

flat-timing-eco: $(ECO_CHANNEL_NETLIST) $(ECO_CHANNEL_SPEF_SLOW) $(ECO_CHANNEL_SPEF_FAST) $(ECO_COMBINER_NETLIST) \
		$(ECO_COMBINER_SPEF_SLOW) $(ECO_COMBINER_SPEF_FAST)
	@$(call flat_timing,$(ECO_CHANNEL_NETLIST),$(ECO_CHANNEL_SPEF_SLOW),$(ECO_CHANNEL_SPEF_FAST),$(ECO_COMBINER_NETLIST),$(ECO_COMBINER_SPEF_SLOW),$(ECO_COMBINER_SPEF_FAST),$(CHECKS)/flat_eco)

# Floorplan targets of the frozen databases, which the ECO holds in place,
# and the IR drop of the ECO's sign-off runs
targets-eco:
	@$(MAKE) --no-print-directory targets TARGETS_SIGNOFF="$(TARGETS_SIGNOFF_ECO)"

# Clock arrival at the routed top's registers, SRAMs and partitions, and the
# paths between the two clocks with their hold buffers, one corner a session,
# on the flow's extraction or on a sign-off run's parasitics of each corner
CLOCK_SPEF_SLOW ?= $(COMBINER)/final.spef
CLOCK_SPEF_FAST ?= $(COMBINER)/final.spef
CLOCK_PATTERN := ^FAIL|^FLOW CHECK|^CLOCK|^every|^note|^arrival|^offset|^hold|^crossing|^  worst
clock_arrival = echo "clock arrival of $(COMBINER)/final.odb at the $(1) corner with $(2)" && \
	CLOCK_CORNER=$(1) CLOCK_DB=$(COMBINER)/final.odb CLOCK_SPEF=$(2) CLOCK_REPORT=$(CHECKS)/clock/$(1).txt \
	$(call check_layout,scripts/clock_arrival.tcl,$(CHECKS)/clock/$(1).log,$(CLOCK_PATTERN))

clock-arrival: $(COMBINER)/final.odb $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST) $(COMBINER_VIEWS)
	@mkdir -p $(CHECKS)/clock
	@$(call clock_arrival,slow,$(CLOCK_SPEF_SLOW))
	@$(call clock_arrival,fast,$(CLOCK_SPEF_FAST))

# The same run must fail when the top's parasitics are missing
clock-arrival-fault: $(COMBINER)/final.odb $(COMBINER_VIEWS)
	@mkdir -p $(CHECKS)/fault_clock
	@if CLOCK_CORNER=slow CLOCK_DB=$(COMBINER)/final.odb CLOCK_SPEF=$(CHECKS)/fault_clock/missing.spef \
		CLOCK_REPORT=$(CHECKS)/fault_clock/slow.txt \
		$(call check_layout,scripts/clock_arrival.tcl,$(CHECKS)/fault_clock/slow.log,^CLOCK); then \
		echo "clock arrival passed without the top's parasitics"; exit 1; fi
	@grep -q "^CLOCK ARRIVAL FAIL: .*missing.spef is missing" $(CHECKS)/fault_clock/slow.log

# AXI4-Lite feed-through from the valid inputs to the ready outputs at the
# slow corner, on the routed top, the release 1.0 top and the release 1.1
# top, each on its flow's extraction at that corner
AXI_PATTERN := ^FAIL|^AXI|^timing|^every|^path|^worst
axi_paths = echo "AXI4-Lite feed-through of $(1) with $(2)" && \
	AXI_DB=$(1) AXI_SPEF=$(2) AXI_PARTITION_VIEWS=$(3) AXI_REPORT=$(4).txt \
	$(call check_layout,scripts/axi_paths.tcl,$(4).log,$(AXI_PATTERN))

axi-paths: $(COMBINER)/final.odb $(COMBINER)/final.spef $(COMBINER_VIEWS) $(BUILD)/combiner_eco/final.odb \
		$(BUILD)/combiner_metal_eco/final.odb $(BUILD)/channel_eco/channel.lef $(BUILD)/channel_eco/channel_slow.lib
	@mkdir -p $(CHECKS)/axi
	@$(call axi_paths,$(COMBINER)/final.odb,$(COMBINER)/final.spef,$(CHANNEL),$(CHECKS)/axi/combiner)
	@$(call axi_paths,$(COMBINER_ECO)/final.odb,$(COMBINER_ECO)/final_slow.spef,$(CHANNEL_ECO),$(CHECKS)/axi/combiner_eco)
	@$(call axi_paths,$(COMBINER_METAL_ECO)/final.odb,$(COMBINER_METAL_ECO)/final_slow.spef,$(CHANNEL_ECO),$(CHECKS)/axi/combiner_metal_eco)

# The same run must fail on the release 1.0 top read with the routed top's
# parasitics, which leave out the drivers that the kit-update ECO added
axi-paths-fault: $(COMBINER)/final.spef $(BUILD)/combiner_eco/final.odb $(BUILD)/channel_eco/channel.lef \
		$(BUILD)/channel_eco/channel_slow.lib
	@mkdir -p $(CHECKS)/fault_axi
	@if ( $(call axi_paths,$(COMBINER_ECO)/final.odb,$(COMBINER)/final.spef,$(CHANNEL_ECO),$(CHECKS)/fault_axi/combiner_eco) ) \
		> /dev/null; then echo "the feed-through timing passed with another layout's parasitics"; exit 1; fi
	@grep "^FAIL parasitics: .* drivers have no parasitics" $(CHECKS)/fault_axi/combiner_eco.log

# Release 1.1 metal ECO of the top: the same checks on the netlist and
# parasitics of its views, with the partition ECO's, which it keeps
METAL_ECO_COMBINER_NETLIST := $(VIEWS)/combiner_metal_eco/combiner.v
METAL_ECO_COMBINER_SPEF_SLOW := $(VIEWS)/combiner_metal_eco/combiner_max.spef
METAL_ECO_COMBINER_SPEF_FAST := $(VIEWS)/combiner_metal_eco/combiner_min.spef
TARGETS_SIGNOFF_METAL_ECO := channel:$(BUILD)/signoff/channel_eco/report.json \
	combiner:$(BUILD)/signoff/combiner_metal_eco/report.json

checks-metal-eco: scan-shift-combiner-metal-eco xcheck-metal-eco flat-timing-metal-eco targets-metal-eco banned-metal-eco

scan-shift-combiner-metal-eco: $(ECO_CHANNEL_NETLIST) $(METAL_ECO_COMBINER_NETLIST)
	@$(call trace_chains,combiner,$^,$(CHECKS)/combiner_metal_eco)
	@$(call shift_chains,-DCOMBINER,$^,$(CHECKS)/combiner_metal_eco)

# No unknown control output after reset, and phase_data 0 from reset to the
# first word and known after it, on the routed netlists
xcheck-metal-eco: $(ECO_CHANNEL_NETLIST) $(METAL_ECO_COMBINER_NETLIST)
	@mkdir -p $(CHECKS)/xcheck_metal_eco
	@$(call four_state,-DNETLIST -DPHASE_DATA_RESET,$^,$(CHECKS)/xcheck_metal_eco/netlist.log)

# $(call xcheck_phase_reset_fault,NETLISTS,FOLDER[,FAULT]): the same run
# must fail on netlists whose phase_data flops have no reset, on phase_data
# alone. FAULT names those netlists when the run misses them.
define xcheck_phase_reset_fault
@mkdir -p $(2)
@if ( $(call four_state,-DNETLIST -DPHASE_DATA_RESET,$(1),$(2)/netlist.log) ) \
	> /dev/null; then echo "the four-state run passed $(or $(3),the release 1.0 netlists), so it misses the fault"; exit 1; fi
@if grep "^ERROR" $(2)/netlist.log | grep -v "phase_data"; then \
	echo "the four-state run failed on more than phase_data"; exit 1; fi
@grep -E "^ERROR|^XCHECK FAIL" $(2)/netlist.log
@grep -q "^XCHECK FAIL: phase_data" $(2)/netlist.log
endef

# The release 1.0 netlists are such a fault
xcheck-metal-eco-fault: $(ECO_CHANNEL_NETLIST) $(ECO_COMBINER_NETLIST)
	$(call xcheck_phase_reset_fault,$^,$(CHECKS)/fault_xcheck_metal_eco)

# Flat timing, with recovery and removal at the phase_data resets against
# the other loads of the core reset
flat-timing-metal-eco: $(ECO_CHANNEL_NETLIST) $(ECO_CHANNEL_SPEF_SLOW) $(ECO_CHANNEL_SPEF_FAST) \
		$(METAL_ECO_COMBINER_NETLIST) $(METAL_ECO_COMBINER_SPEF_SLOW) $(METAL_ECO_COMBINER_SPEF_FAST)
	@export FLAT_PHASE_DATA_RESET=1 && \
		$(call flat_timing,$(ECO_CHANNEL_NETLIST),$(ECO_CHANNEL_SPEF_SLOW),$(ECO_CHANNEL_SPEF_FAST),$(METAL_ECO_COMBINER_NETLIST),$(METAL_ECO_COMBINER_SPEF_SLOW),$(METAL_ECO_COMBINER_SPEF_FAST),$(CHECKS)/flat_metal_eco)

# $(call flat_timing_phase_reset_fault,TOP_NETLIST,TOP_SPEF_SLOW,TOP_SPEF_FAST,FOLDER):
# the same run must fail on a top whose phase_data resets are tied high
define flat_timing_phase_reset_fault
@if ( export FLAT_PHASE_DATA_RESET=1 && \
	$(call flat_timing,$(ECO_CHANNEL_NETLIST),$(ECO_CHANNEL_SPEF_SLOW),$(ECO_CHANNEL_SPEF_FAST),$(1),$(2),$(3),$(4)) ) \
	> /dev/null; then echo "flat timing passed the release 1.0 views, so it misses the tied resets"; exit 1; fi
@grep -E "^core reset|^FAIL|^FLAT" $(4)/timing.log
@grep -q "^FAIL reset: 48 of 48 phase_data flops are not on the core reset" $(4)/timing.log
endef

# The release 1.0 views are such a top
flat-timing-metal-eco-fault: $(ECO_CHANNEL_NETLIST) $(ECO_CHANNEL_SPEF_SLOW) $(ECO_CHANNEL_SPEF_FAST) \
		$(ECO_COMBINER_NETLIST) $(ECO_COMBINER_SPEF_SLOW) $(ECO_COMBINER_SPEF_FAST)
	$(call flat_timing_phase_reset_fault,$(ECO_COMBINER_NETLIST),$(ECO_COMBINER_SPEF_SLOW),$(ECO_COMBINER_SPEF_FAST),$(CHECKS)/fault_flat_metal_eco)

# Floorplan targets of the frozen databases, whose cells both ECOs keep in
# place, and the IR drop of the metal ECO's and the partition ECO's runs
targets-metal-eco:
	@$(MAKE) --no-print-directory targets TARGETS_SIGNOFF="$(TARGETS_SIGNOFF_METAL_ECO)"

# No banned master in the metal ECO's routed netlist
banned-metal-eco: $(BUILD)/kit/banned.txt $(BUILD)/combiner_metal_eco/final.v
	$(BANNED_CHECK) $(BUILD)/combiner_metal_eco/final.v

# Release 1.1 top against release 1.0, register by register, with the
# partition and the SRAMs compared at their pins. test_mode and rst_n are
# held at 1, so the core reset into the phase_data flops is 1 as their tie
# is in release 1.0, and scan_en stays free, so the scan paths are compared
# too.
RELEASE_EQUIVALENCE := $(BUILD)/combiner_metal_eco/equivalence
RELEASE_NETLISTS := $(BUILD)/combiner_eco/final.v $(BUILD)/combiner_metal_eco/final.v $(BUILD)/channel_eco/final.v

.PHONY: release-equivalence release-equivalence-fault

release-equivalence: $(RELEASE_NETLISTS) tools/release_eqcheck.sh tools/release.eqcheck.yaml
	tools/release_eqcheck.sh tools/release.eqcheck.yaml $(RELEASE_EQUIVALENCE) $(RELEASE_NETLISTS)

# The same proof without rst_n held must find the 48 phase_data resets,
# and nothing else
release-equivalence-fault: $(RELEASE_NETLISTS) tools/release_eqcheck.sh tools/release.eqcheck.yaml
	@status=0; tools/release_eqcheck.sh tools/release.eqcheck.yaml $(RELEASE_EQUIVALENCE)_fault $(RELEASE_NETLISTS) \
		"{test_mode: 1}" > $(RELEASE_EQUIVALENCE)_fault.log 2>&1 || status=$$?; \
		cat $(RELEASE_EQUIVALENCE)_fault.log; \
		if [ $$status -eq 0 ]; then echo "the proof passed with rst_n free, so it misses the phase_data resets"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "the proof gave no difference with rst_n free (exit $$status)"; exit 1; fi
	@if grep "^differs:" $(RELEASE_EQUIVALENCE)_fault.log | grep -v 'u_unwrap\.phase_data\[[0-9]*\]\$$_DFF_P_:clear'; then \
		echo "the proof found more than the phase_data resets"; exit 1; fi
	@test "$$(grep -c '^differs: u_unwrap\.phase_data' $(RELEASE_EQUIVALENCE)_fault.log)" -eq 48

# Release 1.2 base-layer ECO of the top: the same checks on the netlist and
# parasitics of its views, with the partition ECO's, which it keeps
BASE_ECO := $(BUILD)/combiner_base_eco
BASE_ECO_COMBINER_NETLIST := $(VIEWS)/combiner_base_eco/combiner.v
BASE_ECO_COMBINER_SPEF_SLOW := $(VIEWS)/combiner_base_eco/combiner_max.spef
BASE_ECO_COMBINER_SPEF_FAST := $(VIEWS)/combiner_base_eco/combiner_min.spef
TARGETS_SIGNOFF_BASE_ECO := channel:$(BUILD)/signoff/channel_eco/report.json \
	combiner:$(BUILD)/signoff/combiner_base_eco/report.json
SPARE_CELLS := tests/cases/spare_cells.txt

.PHONY: checks-base-eco scan-shift-combiner-base-eco xcheck-base-eco xcheck-base-eco-fault flat-timing-base-eco \
	flat-timing-base-eco-fault targets-base-eco banned-base-eco spare-cells-base-eco spare-cells-base-eco-fault

checks-base-eco: scan-shift-combiner-base-eco xcheck-base-eco flat-timing-base-eco targets-base-eco banned-base-eco \
	spare-cells-base-eco

scan-shift-combiner-base-eco: $(ECO_CHANNEL_NETLIST) $(BASE_ECO_COMBINER_NETLIST)
	@$(call trace_chains,combiner,$^,$(CHECKS)/combiner_base_eco)
	@$(call shift_chains,-DCOMBINER,$^,$(CHECKS)/combiner_base_eco)

# No unknown control output after reset, and phase_data 0 from reset to the
# first word and known after it, on the routed netlists
xcheck-base-eco: $(ECO_CHANNEL_NETLIST) $(BASE_ECO_COMBINER_NETLIST)
	@mkdir -p $(CHECKS)/xcheck_base_eco
	@$(call four_state,-DNETLIST -DPHASE_DATA_RESET,$^,$(CHECKS)/xcheck_base_eco/netlist.log)

# The same run must fail on the release 1.0 netlists, on phase_data alone
xcheck-base-eco-fault: $(ECO_CHANNEL_NETLIST) $(ECO_COMBINER_NETLIST)
	$(call xcheck_phase_reset_fault,$^,$(CHECKS)/fault_xcheck_base_eco)

# Flat timing, with recovery and removal at the phase_data resets on their
# own branch against the other loads of the core reset
flat-timing-base-eco: $(ECO_CHANNEL_NETLIST) $(ECO_CHANNEL_SPEF_SLOW) $(ECO_CHANNEL_SPEF_FAST) \
		$(BASE_ECO_COMBINER_NETLIST) $(BASE_ECO_COMBINER_SPEF_SLOW) $(BASE_ECO_COMBINER_SPEF_FAST)
	@export FLAT_PHASE_DATA_RESET=1 && \
		$(call flat_timing,$(ECO_CHANNEL_NETLIST),$(ECO_CHANNEL_SPEF_SLOW),$(ECO_CHANNEL_SPEF_FAST),$(BASE_ECO_COMBINER_NETLIST),$(BASE_ECO_COMBINER_SPEF_SLOW),$(BASE_ECO_COMBINER_SPEF_FAST),$(CHECKS)/flat_base_eco)

# The same run must fail on the release 1.0 views, whose phase_data resets
# are tied high, and on the release 1.2 netlist read with release 1.1's
# parasitics, which lack its new reset and tie nets. The spare cells'
# outputs drive no net, so the check lets them go without parasitics.
flat-timing-base-eco-fault: $(ECO_CHANNEL_NETLIST) $(ECO_CHANNEL_SPEF_SLOW) $(ECO_CHANNEL_SPEF_FAST) \
		$(ECO_COMBINER_NETLIST) $(ECO_COMBINER_SPEF_SLOW) $(ECO_COMBINER_SPEF_FAST) $(BASE_ECO_COMBINER_NETLIST) \
		$(METAL_ECO_COMBINER_SPEF_SLOW) $(METAL_ECO_COMBINER_SPEF_FAST)
	$(call flat_timing_phase_reset_fault,$(ECO_COMBINER_NETLIST),$(ECO_COMBINER_SPEF_SLOW),$(ECO_COMBINER_SPEF_FAST),$(CHECKS)/fault_flat_base_eco)
	@if ( $(call flat_timing,$(ECO_CHANNEL_NETLIST),$(ECO_CHANNEL_SPEF_SLOW),$(ECO_CHANNEL_SPEF_FAST),$(BASE_ECO_COMBINER_NETLIST),$(METAL_ECO_COMBINER_SPEF_SLOW),$(METAL_ECO_COMBINER_SPEF_FAST),$(CHECKS)/fault_flat_base_eco_parasitics) ) \
		> /dev/null; then echo "flat timing passed with release 1.1's parasitics, so it misses the new nets"; exit 1; fi
	@grep "^FAIL parasitics: .* drivers have no parasitics" $(CHECKS)/fault_flat_base_eco_parasitics/timing.log

# Floorplan targets of the frozen databases, since the ECO holds the ports,
# partitions and SRAMs in place, and the IR drop of the base-layer ECO's and
# the partition ECO's runs. The floorplan check cannot judge the ECO's own
# layout, whose fill cells it counts in the utilization.
targets-base-eco:
	@$(MAKE) --no-print-directory targets TARGETS_SIGNOFF="$(TARGETS_SIGNOFF_BASE_ECO)"

# No banned master in the base-layer ECO's routed netlist
banned-base-eco: $(BUILD)/kit/banned.txt $(BASE_ECO)/final.v
	$(BANNED_CHECK) $(BASE_ECO)/final.v

# Spare cells by master, in the routed netlist and in the GDS, against the
# counts of the spare groups
spare-cells-base-eco: $(SPARE_CELLS) scripts/count_spare_cells.py $(BASE_ECO)/final.v $(BASE_ECO)/combiner.gds
	python3 scripts/count_spare_cells.py $(SPARE_CELLS) $(BASE_ECO)/final.v $(BASE_ECO)/combiner.gds

# The same count must fail on release 1.1, which has no spare cell
spare-cells-base-eco-fault: $(SPARE_CELLS) scripts/count_spare_cells.py $(BUILD)/combiner_metal_eco/final.v \
		$(BUILD)/combiner_metal_eco/combiner.gds
	@mkdir -p $(CHECKS)/fault_spare_cells
	@if python3 scripts/count_spare_cells.py $(SPARE_CELLS) $(BUILD)/combiner_metal_eco/final.v \
		$(BUILD)/combiner_metal_eco/combiner.gds > $(CHECKS)/fault_spare_cells/count.log 2>&1; then \
		echo "the spare cell count passed release 1.1, so it misses the missing spare cells"; exit 1; fi
	@grep "^FAIL spare cells" $(CHECKS)/fault_spare_cells/count.log

# Release 1.2 top against release 1.1, register by register, with every
# input free, scan_en, test_mode and rst_n included. The spare cells drive
# nothing and the tie cells are constants, so neither adds a compare point.
BASE_EQUIVALENCE := $(CHECKS)/base_equivalence
BASE_NETLISTS := $(BUILD)/combiner_metal_eco/final.v $(BASE_ECO)/final.v $(BUILD)/channel_eco/final.v

.PHONY: base-equivalence base-equivalence-fault

base-equivalence: $(BASE_NETLISTS) tools/release_eqcheck.sh tools/release.eqcheck.yaml
	tools/release_eqcheck.sh tools/release.eqcheck.yaml $(BASE_EQUIVALENCE) $(BASE_NETLISTS) "{}"

# The same proof must find the one reset of phase_data[0] that a copy of
# the release 1.2 netlist moves to a tie-high net, and nothing else
base-equivalence-fault: $(BASE_NETLISTS) tools/release_eqcheck.sh tools/release.eqcheck.yaml \
		tests/faults/phase_data_reset_tied.tcl
	@mkdir -p $(BASE_EQUIVALENCE)_fault
	@tclsh tests/faults/phase_data_reset_tied.tcl $(BASE_ECO)/final.v $(BASE_EQUIVALENCE)_fault/final.v
	@status=0; tools/release_eqcheck.sh tools/release.eqcheck.yaml $(BASE_EQUIVALENCE)_fault/proof \
		$(BUILD)/combiner_metal_eco/final.v $(BASE_EQUIVALENCE)_fault/final.v $(BUILD)/channel_eco/final.v "{}" \
		> $(BASE_EQUIVALENCE)_fault/proof.log 2>&1 || status=$$?; \
		cat $(BASE_EQUIVALENCE)_fault/proof.log; \
		if [ $$status -eq 0 ]; then echo "the proof passed the moved reset, so it misses the fault"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "the proof gave no difference on the moved reset (exit $$status)"; exit 1; fi
	@if grep "^differs:" $(BASE_EQUIVALENCE)_fault/proof.log | grep -v 'u_unwrap\.phase_data\[0\]\$$_DFF_P_:clear'; then \
		echo "the proof found more than the moved reset"; exit 1; fi
	@test "$$(grep -c '^differs: u_unwrap\.phase_data\[0\]' $(BASE_EQUIVALENCE)_fault/proof.log)" -eq 1
