# Release 4.0: the power revision of the 100 MHz block
#
# Included at the end of the Makefile, after phase_reset.mk and grade.mk,
# whose variables it uses. The revision is a new implementation of both
# levels on the kit update, with the 100 MHz constraints and limits. Its
# RTL changes are patches applied to a copy of release 1.1's sources, so
# the released RTL stays as it is.

LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard lp/rtl/*.patch))

.PHONY: lp-src

# Copy release 1.1's sources, then apply the revision's patches in name
# order. The marker holds the sums of the copied files, so that synthesis
# reruns when a patch changes them.
lp-src: $(LP_DIR)/src.done
$(LP_DIR)/src.sum: $(PHASE_RESET_INPUTS) $(LP_PATCHES) FORCE
	$(sum_inputs)
$(LP_DIR)/src.done: $(LP_DIR)/src.sum
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb model $(LP_SRC)/
	patch -s -p1 -d $(LP_SRC) < eco/phase_reset.patch
	for file in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$file || exit 1; done
	cd $(LP_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@)

# Both levels, with the 100 MHz constraints and the revision's own steps
LP_STEPS := $(wildcard flow/lp/*.tcl)
$(eval $(call derivative_levels,LP,lp,$(LP_DIR),constraints/channel_lp,constraints/combiner,flow/lp))

.PHONY: lp views-lp
lp: $(CHANNEL_LP)/channel.gds abstract-channel-lp $(COMBINER_LP)/combiner.gds

views-lp: $(channel_lp_FILES) $(combiner_lp_FILES)
	@ls -l $^

# Power of a signed-off level by unit, cell class and net class, from its
# sign-off run's power folder (make power-breakdown-channel_eco)
.PHONY: power-breakdown-%
power-breakdown-%: $(BUILD)/signoff/%/report.json
	python3 scripts/power_breakdown.py $(if $(filter channel%,$*),channel,combiner) $(BUILD)/$*/final.v \
		$(BUILD)/signoff/$* --json $(BUILD)/signoff/$*/power_breakdown.json

# The flow's estimate of release 1.2's partition power on its extracted
# wires, with the workload's activity at the registers from its sign-off
# run, for comparison with sign-off's figure
.PHONY: power-estimate-channel-eco
power-estimate-channel-eco: $(CHANNEL_ECO)/final.odb $(BUILD)/signoff/channel_eco/activity/activity.tcl
	FLOW_KIT=$(ECO_KIT) FLOW_BUILD=$(CHANNEL_ECO) ESTIMATE_LEVEL=channel ESTIMATE_STAGE=final \
		ESTIMATE_ACTIVITY=$(BUILD)/signoff/channel_eco/activity/activity.tcl \
		$(call lay_out,scripts/power_estimate.tcl,$(CHANNEL_ECO)/power_estimate.log)
	grep "^annotated\|^power estimate" $(CHANNEL_ECO)/power_estimate.log

# Release 1.2 against release 4.0 at both levels, for the run record. Each
# build folder holds the layouts and sign-off runs of its release's levels,
# and one folder can serve both releases.
LP_TABLE ?= runs/31-tables.rst
LP_TABLE_BEFORE ?= $(BUILD)
LP_TABLE_AFTER ?= $(BUILD)
LP_TABLE_FLAT_BEFORE ?=
LP_TABLE_FLAT_AFTER ?=

.PHONY: lp-table lp-table-fault
lp-table:
	python3 scripts/lp_release_table.py --before $(LP_TABLE_BEFORE) --after $(LP_TABLE_AFTER) \
		$(if $(LP_TABLE_FLAT_BEFORE),--before-flat $(LP_TABLE_FLAT_BEFORE)) \
		$(if $(LP_TABLE_FLAT_AFTER),--after-flat $(LP_TABLE_FLAT_AFTER)) --time-line '$(LAYOUT_TIME_LINE)' \
		--regenerate "make lp-table LP_TABLE=$(LP_TABLE) LP_TABLE_BEFORE=$(LP_TABLE_BEFORE) LP_TABLE_AFTER=$(LP_TABLE_AFTER)$(if \
		$(LP_TABLE_FLAT_BEFORE), LP_TABLE_FLAT_BEFORE=$(LP_TABLE_FLAT_BEFORE))$(if \
		$(LP_TABLE_FLAT_AFTER), LP_TABLE_FLAT_AFTER=$(LP_TABLE_FLAT_AFTER))" > $(LP_TABLE).new \
		|| { rm -f $(LP_TABLE).new; exit 1; }
	mv $(LP_TABLE).new $(LP_TABLE)
	@echo "wrote $(LP_TABLE)"

# The table must stop on a truncated sign-off report
lp-table-fault:
	rm -rf $(BUILD)/lp_table_fault
	mkdir -p $(BUILD)/lp_table_fault/signoff/channel_eco
	head -c 4000 $(LP_TABLE_BEFORE)/signoff/channel_eco/report.json > $(BUILD)/lp_table_fault/signoff/channel_eco/report.json
	if python3 scripts/lp_release_table.py --before $(BUILD)/lp_table_fault --after $(LP_TABLE_AFTER) \
		> /dev/null 2> $(BUILD)/lp_table_fault/table.log; then \
		echo "the table was printed from a truncated sign-off report"; exit 1; fi
	grep "^lp_release_table: .*is not a whole sign-off report" $(BUILD)/lp_table_fault/table.log
