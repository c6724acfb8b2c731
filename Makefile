# Maupiti-SC build

BUILD := build

# Refuse a second make in this clone while one runs, because both would
# rewrite the same input sums. The first make takes an exclusive lock that
# a helper process holds until that make has ended and no process that its
# recipes started is left, since a killed make leaves them running. Every
# make and script below it finds BUILD_LOCK naming the lock and goes on,
# and the helper finds their processes by that variable.
# The helper polls every 0.2 s, so a make waits up to 3 s for the lock, to
# avoid refusing the next make of a script.
MAKE_LOCK := $(CURDIR)/$(BUILD)/make.lock
ifneq ($(BUILD_LOCK),$(MAKE_LOCK))
ifeq ($(MAKE_RESTARTS),)
make_lock_state := $(shell [ -x scripts/hold_make_lock.sh ] || { echo missing; exit; }; mkdir -p $(BUILD) && exec 9>> $(MAKE_LOCK) \
	&& if flock -w 3 9; then echo "make process $$PPID" > $(MAKE_LOCK); \
	scripts/hold_make_lock.sh $$PPID $(MAKE_LOCK) < /dev/null > /dev/null 2>&1 & echo held; else echo busy; fi)
ifeq ($(make_lock_state),missing)
$(error the make lock's holder scripts/hold_make_lock.sh is missing in $(CURDIR))
endif
ifneq ($(make_lock_state),held)
$(error another make is running in $(CURDIR) ($(shell cat $(MAKE_LOCK) 2> /dev/null), lock $(MAKE_LOCK)): wait until it ends, because two makes would corrupt the stage input sums)
endif
endif
export BUILD_LOCK := $(MAKE_LOCK)
endif

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
include tools/tools.mk
include tools/sim.mk

COMMON_RTL := rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/sram_1024x64.sv
CHANNEL_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/channel/*.sv))
COMBINER_RTL := $(CHANNEL_RTL) $(sort $(wildcard rtl/combiner/*.sv))

CHANNEL := $(BUILD)/channel
COMBINER := $(BUILD)/combiner
CHANNEL_FLOW := flow/channel/setup.tcl $(wildcard flow/common/*.tcl) $(TOOL_HOOKS)
CHANNEL_SDC := $(wildcard constraints/channel/*.sdc)
COMBINER_SDC := $(wildcard constraints/combiner/*.sdc)

.PHONY: all synth-channel synth-combiner floorplan-channel pdn-channel place-channel cts-channel route-channel final-channel gds-channel views-channel \
	image-channel congestion-map-channel congestion-map-combiner early early-channel early-combiner check-floorplan check-floorplan-fault \
	equivalence-channel flow-faults make-lock-fault FORCE
.DELETE_ON_ERROR:

all: views-channel views-combiner

# Stages rerun when the content of their inputs changes, never for a date
# alone: each stage's sum file is rewritten only when the sums differ.
define sum_inputs
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); sha256sum $(filter-out FORCE,$^); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef

# Synthesis
synth-channel: $(CHANNEL)/synth.v
synth-combiner: $(COMBINER)/synth.v

$(CHANNEL)/synth.sum: tools/synth.tcl $(CHANNEL_RTL) $(CHANNEL_SDC) FORCE
	$(sum_inputs)
$(CHANNEL)/synth.v: $(CHANNEL)/synth.sum
	$(call synthesize,channel,$(CHANNEL),constraints/channel/func.sdc,,$(CHANNEL_RTL))
	cat $(CHANNEL)/counts.txt

$(COMBINER)/synth.sum: tools/synth.tcl $(COMBINER_RTL) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER)/synth.v: $(COMBINER)/synth.sum
	$(call synthesize,combiner,$(COMBINER),constraints/combiner/func.sdc,channel,$(COMBINER_RTL))
	cat $(COMBINER)/counts.txt

# Channel partition layout, one database and DEF a stage
floorplan-channel: $(CHANNEL)/floorplan.odb
pdn-channel: $(CHANNEL)/pdn.odb
place-channel: $(CHANNEL)/detail.odb
cts-channel: $(CHANNEL)/cts.odb
route-channel: $(CHANNEL)/route.odb
final-channel: $(CHANNEL)/final.odb

$(CHANNEL)/floorplan.sum: $(CHANNEL)/synth.v flow/channel/floorplan.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) FORCE
	$(sum_inputs)
$(CHANNEL)/pdn.sum: $(CHANNEL)/floorplan.odb flow/channel/pdn.tcl $(CHANNEL_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL)/place.sum: $(CHANNEL)/pdn.odb flow/channel/place.tcl $(CHANNEL_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL)/resize.sum: $(CHANNEL)/place.odb flow/channel/resize.tcl $(CHANNEL_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL)/detail.sum: $(CHANNEL)/resize.odb flow/channel/detail.tcl $(CHANNEL_FLOW) FORCE
	$(sum_inputs)
$(CHANNEL)/cts.sum: $(CHANNEL)/detail.odb flow/channel/cts.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) FORCE
	$(sum_inputs)
$(CHANNEL)/route.sum: $(CHANNEL)/cts.odb flow/channel/route.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) FORCE
	$(sum_inputs)
$(CHANNEL)/final.sum: $(CHANNEL)/route.odb flow/channel/final.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) FORCE
	$(sum_inputs)

$(CHANNEL)/%.odb: $(CHANNEL)/%.sum
	$(call lay_out,flow/channel/$*.tcl,$(CHANNEL)/$*.log)

$(CHANNEL)/detail.v: $(CHANNEL)/detail.odb

# GDS of the routed partition, merged with the cells' and SRAMs' layouts
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
KIT_LAYOUT_FILES := $(KIT)/sg13g2.map $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef \
	$(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/$(SRAM).gds
MERGE_INPUTS := flow/common/gds.py $(KIT_LAYOUT_FILES)

# A merge reruns only when the DEF, a partition's LEF or GDS, the script, a
# kit file or the reader's version changes. The GDS holds the date of its
# writing, so a merge of the same layout never gives the same file.
define merge_sum
	@mkdir -p $(@D)
	@{ klayout -v; sha256sum $(filter-out FORCE,$^); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef

# $(call merge_gds,LAYOUT,GDS,PARTITION): merge LAYOUT/final.def into GDS,
# with the partition's LEF and GDS from the folder PARTITION at a top level.
# The partition's files are named by their full path, because the merge
# reads LEF paths from the DEF's folder.
merge_gds = klayout -zz -r flow/common/gds.py -rd def_file=$(1)/final.def -rd out_file=$(2) -rd map_file=$(KIT)/sg13g2.map \
	-rd lef_files="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef$(if $(3), $(abspath $(3))/channel.lef)" \
	-rd gds_files="$(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/$(SRAM).gds$(if $(3), $(abspath $(3))/channel.gds)" \
	> $(1)/gds.log 2>&1 || { tail -5 $(1)/gds.log; exit 1; }; tail -1 $(1)/gds.log

gds-channel: $(CHANNEL)/channel.gds
$(CHANNEL)/final.def $(CHANNEL)/final.v $(CHANNEL)/final.spef: $(CHANNEL)/final.odb

$(CHANNEL)/gds.sum: $(CHANNEL)/final.def $(MERGE_INPUTS) FORCE
	$(merge_sum)
$(CHANNEL)/channel.gds: $(CHANNEL)/gds.sum
	$(call merge_gds,$(CHANNEL),$@)

# Hand-off views of the routed partition
views-channel: $(CHANNEL)/channel.gds abstract-channel $(CHANNEL)/final.odb

# Picture of the placed partition
image-channel: doc/images/channel_placed.png
doc/images/channel_placed.png: $(CHANNEL)/detail.odb flow/channel/image.tcl
	IMAGE_DEF=$(CHANNEL)/detail.def IMAGE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/channel/image.tcl > $(CHANNEL)/image.log 2>&1

# Map of the partition's overflowing gcell edges at its first global route,
# before the rounds that remove overflow (CONGESTION_MAP names the picture)
CONGESTION_MAP ?= $(CHANNEL)/congestion.png
congestion-map-channel: $(CHANNEL)/cts.odb flow/channel/congestion.tcl flow/channel/congestion_image.tcl
	rm -f $(CHANNEL)/congestion.rpt
	$(call lay_out,flow/channel/congestion.tcl,$(CHANNEL)/congestion.log)
	IMAGE_DEF=$(CHANNEL)/cts.def CONGESTION_REPORT=$(CHANNEL)/congestion.rpt IMAGE_FILE=$(CONGESTION_MAP) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/channel/congestion_image.tcl > $(CHANNEL)/congestion_image.log 2>&1 \
		|| { tail -5 $(CHANNEL)/congestion_image.log; exit 1; }
	tail -2 $(CHANNEL)/congestion_image.log

# The same map of the top level, on the whole die
congestion-map-combiner: CONGESTION_MAP = $(COMBINER)/congestion.png
congestion-map-combiner: $(COMBINER)/cts.odb flow/combiner/route.tcl flow/combiner/congestion.tcl \
	flow/combiner/congestion_image.tcl
	rm -f $(COMBINER)/congestion.rpt
	$(call lay_out,flow/combiner/congestion.tcl,$(COMBINER)/congestion.log)
	IMAGE_DEF=$(COMBINER)/cts.def CONGESTION_REPORT=$(COMBINER)/congestion.rpt IMAGE_FILE=$(CONGESTION_MAP) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/combiner/congestion_image.tcl > $(COMBINER)/congestion_image.log 2>&1 \
		|| { tail -5 $(COMBINER)/congestion_image.log; exit 1; }
	tail -2 $(COMBINER)/congestion_image.log

# Constraints and taps on the placed partition and the placed top level
early: early-channel early-combiner
early-channel: $(CHANNEL)/detail.odb
	signoff run signoff/channel.toml --out $(BUILD)/signoff/channel-early --early $(CHANNEL)/detail.def
early-combiner: $(COMBINER)/place.odb abstract-channel
	signoff run signoff/combiner.toml --out $(BUILD)/signoff/combiner-early --early $(COMBINER)/place.def

# Floorplan and scan targets of both levels, at the floorplan and on the
# first legal placement, since global placement leaves cells over the SRAMs
check-floorplan: $(CHANNEL)/floorplan.odb $(CHANNEL)/detail.odb $(COMBINER)/floorplan.odb $(COMBINER)/resize.odb
	CHECK_LEVEL=channel CHECK_DB=$(CHANNEL)/floorplan.odb $(call lay_out,scripts/check_floorplan.tcl,$(CHANNEL)/check_floorplan.log)
	CHECK_LEVEL=channel CHECK_DB=$(CHANNEL)/detail.odb $(call lay_out,scripts/check_floorplan.tcl,$(CHANNEL)/check_placed.log)
	CHECK_LEVEL=combiner CHECK_DB=$(COMBINER)/floorplan.odb $(call lay_out,scripts/check_floorplan.tcl,$(COMBINER)/check_floorplan.log)
	CHECK_LEVEL=combiner CHECK_DB=$(COMBINER)/resize.odb $(call lay_out,scripts/check_floorplan.tcl,$(COMBINER)/check_placed.log)
	grep -h "^floorplan check" $(CHANNEL)/check_floorplan.log $(CHANNEL)/check_placed.log \
		$(COMBINER)/check_floorplan.log $(COMBINER)/check_placed.log

# The same check must fail on a bottom SRAM of the partition left unmirrored,
# on channel 3 moved against the die's right edge (R9) and on a chain that
# changes clock domain without its lockup latch
check-floorplan-fault: $(CHANNEL)/detail.odb $(COMBINER)/place.odb
	$(call lay_out,tests/faults/unmirrored_sram.tcl,$(CHANNEL)/fault_unmirrored.log)
	! CHECK_LEVEL=channel CHECK_DB=$(CHANNEL)/fault_unmirrored.odb \
		$(call lay_out,scripts/check_floorplan.tcl,$(CHANNEL)/check_fault.log)
	grep "^FAIL orientation" $(CHANNEL)/check_fault.log
	$(call lay_out,tests/faults/partition_at_die_edge.tcl,$(COMBINER)/fault_die_edge.log)
	! CHECK_LEVEL=combiner CHECK_DB=$(COMBINER)/fault_die_edge.odb \
		$(call lay_out,scripts/check_floorplan.tcl,$(COMBINER)/check_fault.log)
	grep "^FAIL edges" $(COMBINER)/check_fault.log
	$(call lay_out,tests/faults/missing_lockup_latch.tcl,$(COMBINER)/fault_lockup.log)
	! CHECK_LEVEL=combiner CHECK_DB=$(COMBINER)/fault_lockup.odb \
		$(call lay_out,scripts/check_floorplan.tcl,$(COMBINER)/check_fault_lockup.log)
	grep "^FAIL chains" $(COMBINER)/check_fault_lockup.log

# Each deliberate flow fault and the flow check that must stop on it. Every
# fault is applied to a copy of the sources, which is built from synthesis
# through global placement of the partition.
FLOW_FAULTS := unconstrained_status:constrained unmatched_port:sdc overlapping_sram:macros \
	floating_array_supply:supplies

flow-faults:
	@failed=0; for pair in $(FLOW_FAULTS); do \
		fault=$${pair%%:*}; check=$${pair##*:}; copy=$(BUILD)/faults/$$fault; \
		rm -rf $$copy; mkdir -p $$copy; cp -r Makefile *.mk tools flow constraints rtl scripts $$copy/; \
		patch -s -p1 -d $$copy < tests/faults/$$fault.patch || exit 1; \
		echo "$$fault: building the partition through global placement"; \
		if $(MAKE) -C $$copy place-channel > $$copy/make.log 2>&1; then \
			echo "$$fault: the flow passed, so it misses the fault"; failed=$$((failed + 1)); \
		elif grep -h "^FLOW CHECK FAIL $$check:" $$copy/$(CHANNEL)/*.log; then \
			echo "$$fault: stopped by the $$check check"; \
		else \
			echo "$$fault: the flow failed, but not at the $$check check"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$(( $(words $(FLOW_FAULTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# A second make in this clone must stop while a first one holds the lock,
# and the lock must come free once the holder is killed
make-lock-fault:
	scripts/make_lock_fault.sh

# Equivalence of the placed netlist with the RTL
equivalence-channel: $(CHANNEL)/detail.v
	$(call equivalence,channel,$(CHANNEL)/equivalence,$(CHANNEL)/detail.v,$(CHANNEL_RTL),$(CHANNEL)/stages)

# Top-level layout and the partition abstract
include tools/combiner.mk

# Hand-off views of every level
include views.mk

# Whole sign-off of every level from its layout, outside CI. Pass the
# driver's options in SIGNOFF_OPTIONS, for example --dry-run.
.PHONY: signoff
signoff:
	scripts/make_signoff.sh $(SIGNOFF_OPTIONS)

-include tools/checks.mk
include eco.mk

# Release 1.1 sources with the phase_data reset
include phase_reset.mk

# Release 1.1 metal-only ECO of the top level
include metal_eco.mk

# Release 1.2 base-layer ECO of the top level
include base_eco.mk

# Strict antenna check of the merged top level
include antenna.mk

# Release 2.0: the 111 MHz speed grade of both levels
include grade.mk

# Release 3.0: the reused partition's files against release 1.2's
include partition_views.mk

# Release 2.0 own checks, timing classes, equivalence and testbench runs
-include tools/grade_checks.mk
-include tools/grade_paths.mk
-include tools/grade_equivalence.mk
-include tools/grade_bench.mk
-include tools/grade_layout.mk

# Release 3.0: the rectangular derivative of the top level
include rect.mk

# Release 4.0: the power revision of the 100 MHz block
include lp.mk

# Release 4.0 testbench runs
-include tools/lp_bench.mk

# Release 4.0 own checks and equivalence
-include tools/lp_checks.mk

# Release 3.0: timing and equivalence of the rectangular top
-include tools/rect_timing.mk

# Release 3.0 own checks of the rectangular top
-include tools/rect_checks.mk
