# Release 2.0 own checks
#
# Included after grade.mk and checks.mk, whose variables and macros it uses.
# The checks read the routed netlists and layouts of both levels of the
# 111 MHz grade and write their logs under build/checks.

CHANNEL_111_NETLIST := $(CHANNEL_111)/final.v
COMBINER_111_NETLIST := $(COMBINER_111)/final.v

.PHONY: checks-111 checks-111-faults scan-shift-channel-111 scan-shift-combiner-111 scan-shift-111-fault \
	xcheck-111 xcheck-111-fault targets-111 targets-111-fault banned-111 banned-111-fault spare-cells-111 \
	spare-cells-111-fault spare-connections-111 spare-connections-111-fault

checks-111: scan-shift-channel-111 scan-shift-combiner-111 xcheck-111 targets-111 banned-111 spare-cells-111 \
	spare-connections-111
checks-111-faults: scan-shift-111-fault xcheck-111-fault targets-111-fault banned-111-fault spare-cells-111-fault \
	spare-connections-111-fault

# Scan shift through the partition's chains, then through the top's flat
# with the partitions' netlist
scan-shift-channel-111: $(CHANNEL_111_NETLIST)
	@$(call trace_chains,channel,$<,$(CHECKS)/channel_111)
	@$(call shift_chains,,$<,$(CHECKS)/channel_111)

scan-shift-combiner-111: $(CHANNEL_111_NETLIST) $(COMBINER_111_NETLIST)
	@$(call trace_chains,combiner,$^,$(CHECKS)/combiner_111)
	@$(call shift_chains,-DCOMBINER,$^,$(CHECKS)/combiner_111)

# The shift must fail on a copy of the partition's netlist with one scan
# enable tied low, which the trace cannot see
SCAN_111_FAULT := $(CHECKS)/fault_scan_111
scan-shift-111-fault: $(CHANNEL_111_NETLIST) tests/faults/check_scan_enable.tcl
	@mkdir -p $(SCAN_111_FAULT)
	@tclsh tests/faults/check_scan_enable.tcl $< $(SCAN_111_FAULT)/final.v
	@$(call trace_chains,channel,$(SCAN_111_FAULT)/final.v,$(SCAN_111_FAULT))
	@if ( $(call shift_chains,,$(SCAN_111_FAULT)/final.v,$(SCAN_111_FAULT)) ) > /dev/null; then \
		echo "scan shift passed on the broken chain, so it misses the fault"; exit 1; fi
	@grep -E "^ERROR|^SCAN SHIFT FAIL" $(SCAN_111_FAULT)/shift.log

# No unknown control output after reset, and phase_data 0 from reset to the
# first word and known after it, on the grade's RTL and routed netlists.
# The netlists run without delays, so the bench's 10 ns period times the
# same cycles as the grade's 9.0 ns.
XCHECK_111 := $(CHECKS)/xcheck_111
xcheck-111: $(GRADE_DIR)/src.done $(CHANNEL_111_NETLIST) $(COMBINER_111_NETLIST)
	@mkdir -p $(XCHECK_111)
	@$(call four_state,-DPHASE_DATA_RESET,$(addprefix $(GRADE_SRC)/,$(BENCH_RTL)),$(XCHECK_111)/rtl.log)
	@$(call four_state,-DNETLIST -DPHASE_DATA_RESET,$(CHANNEL_111_NETLIST) $(COMBINER_111_NETLIST),$(XCHECK_111)/netlist.log)

# The same run must fail on a copy of the top's netlist whose phase_data[0]
# flop has its reset moved to a tie-high net, on phase_data alone
XCHECK_111_FAULT := $(CHECKS)/fault_xcheck_111
xcheck-111-fault: $(CHANNEL_111_NETLIST) $(COMBINER_111_NETLIST) tests/faults/phase_data_reset_tied.tcl
	@mkdir -p $(XCHECK_111_FAULT)
	@tclsh tests/faults/phase_data_reset_tied.tcl $(COMBINER_111_NETLIST) $(XCHECK_111_FAULT)/final.v
	$(call xcheck_phase_reset_fault,$(CHANNEL_111_NETLIST) $(XCHECK_111_FAULT)/final.v,$(XCHECK_111_FAULT),the top without the reset of phase_data[0])

# Floorplan targets of each level's floorplan and first legal placement, as
# the released targets judge them, then the IR drop of the grade's whole
# sign-off runs. Each floorplan check reads the level with the grade's
# settings, the top with the grade's partition views. The targets table
# leaves out the floorplan check's keep-out, scan and chain rules and its
# utilization after placement, so every check must also pass as a whole.
TARGETS_111 := $(CHECKS)/targets_111
TARGETS_SIGNOFF_111 := channel:$(BUILD)/signoff/channel_111/report.json \
	combiner:$(BUILD)/signoff/combiner_111/report.json
TARGET_111_STAGES := channel:floorplan channel:placed combiner:floorplan combiner:placed
target_111_logs = $(foreach stage,$(TARGET_111_STAGES),$(stage):$(1)/$(subst :,_,$(stage)).log)

# $(call floorplan_check_111,SETTINGS,LEVEL,STAGE,DATABASE,FOLDER): run the
# floorplan check and leave its verdict to the targets, which read its log
floorplan_check_111 = echo "floorplan check of $(2) at $(3): $(4)"; \
	$(1) CHECK_LEVEL=$(2) CHECK_DB=$(4) FLOW_HOOKS=$(TOOL_HOOKS) laypnr -threads $(TOOL_THREADS) -no_splash -exit \
	scripts/check_floorplan.tcl > $(5)/$(2)_$(3).log 2>&1; true

# $(call targets_111,FOLDER,CHANNEL_PLACED): the floorplan checks of both
# levels, with the partition's placement from CHANNEL_PLACED, then the
# targets and each floorplan check's own verdict
targets_111 = mkdir -p $(1); \
	$(call floorplan_check_111,$(CHANNEL_111_ENV),channel,floorplan,$(CHANNEL_111)/floorplan.odb,$(1)); \
	$(call floorplan_check_111,$(CHANNEL_111_ENV),channel,placed,$(2),$(1)); \
	$(call floorplan_check_111,$(COMBINER_111_ENV),combiner,floorplan,$(COMBINER_111)/floorplan.odb,$(1)); \
	$(call floorplan_check_111,$(COMBINER_111_ENV),combiner,placed,$(COMBINER_111)/resize.odb,$(1)); \
	status=0; TARGETS_FLOORPLAN_LOGS="$(call target_111_logs,$(1))" TARGETS_SIGNOFF="$(TARGETS_SIGNOFF_111)" \
		tclsh scripts/check_targets.tcl || status=1; \
	for log in $(foreach stage,$(TARGET_111_STAGES),$(1)/$(subst :,_,$(stage)).log); do \
		grep -h "^FAIL\|^floorplan check" $$log || echo "FAIL floorplan check: no verdict in $$log"; \
		grep -q "^floorplan check: pass" $$log || status=1; \
	done; \
	test $$status -eq 0

targets-111: $(CHANNEL_111)/floorplan.odb $(CHANNEL_111)/detail.odb $(COMBINER_111)/floorplan.odb $(COMBINER_111)/resize.odb
	@$(call targets_111,$(TARGETS_111),$(CHANNEL_111)/detail.odb)

# The targets must fail on a placed partition with a cell inside an SRAM's
# halo, which only the floorplan check's own verdict sees, without the
# partition's sign-off report, and on a partition IR drop of 3.2%, which
# takes the two levels' sum over 3%
TARGETS_111_FAULT := $(CHECKS)/fault_targets_111
targets-111-fault: $(CHANNEL_111)/floorplan.odb $(CHANNEL_111)/detail.odb $(COMBINER_111)/floorplan.odb \
		$(COMBINER_111)/resize.odb tests/faults/cell_in_halo.tcl
	@mkdir -p $(TARGETS_111_FAULT)
	@FAULT_DB=$(TARGETS_111_FAULT)/detail.odb $(CHANNEL_111_ENV) \
		$(call lay_out,tests/faults/cell_in_halo.tcl,$(TARGETS_111_FAULT)/fault.log)
	@grep "^fault:" $(TARGETS_111_FAULT)/fault.log
	@if ( $(call targets_111,$(TARGETS_111_FAULT),$(TARGETS_111_FAULT)/detail.odb) ) > $(TARGETS_111_FAULT)/halo.log 2>&1; then \
		echo "the targets passed a cell inside an SRAM's halo"; exit 1; fi
	@grep "^FAIL halo: .* lies in the halo of" $(TARGETS_111_FAULT)/halo.log
	@grep "^floorplan check: 1 failures in $(TARGETS_111_FAULT)/detail.odb" $(TARGETS_111_FAULT)/halo.log
	@if TARGETS_FLOORPLAN_LOGS="$(call target_111_logs,$(TARGETS_111_FAULT))" \
		TARGETS_SIGNOFF="channel:$(TARGETS_111_FAULT)/missing.json combiner:$(BUILD)/signoff/combiner_111/report.json" \
		tclsh scripts/check_targets.tcl > $(TARGETS_111_FAULT)/missing.log; then \
		echo "the targets passed without the partition's sign-off report"; exit 1; fi
	@grep "^FAIL IR drop of both levels: not run: no $(TARGETS_111_FAULT)/missing.json" $(TARGETS_111_FAULT)/missing.log
	@if TARGETS_FLOORPLAN_LOGS="$(call target_111_logs,$(TARGETS_111_FAULT))" \
		TARGETS_SIGNOFF="channel:tests/cases/ir_over_share.json combiner:$(BUILD)/signoff/combiner_111/report.json" \
		tclsh scripts/check_targets.tcl > $(TARGETS_111_FAULT)/ir.log; then \
		echo "the targets passed a partition IR drop of 3.2%"; exit 1; fi
	@grep -E "^FAIL IR drop of both levels: [0-9.]+% " $(TARGETS_111_FAULT)/ir.log

# No banned master in either level's routed netlist
banned-111: $(ECO_KIT)/banned.txt $(CHANNEL_111_NETLIST) $(COMBINER_111_NETLIST)
	$(BANNED_CHECK) $(CHANNEL_111_NETLIST) $(COMBINER_111_NETLIST)

# The count must fail on a copy of the partition's netlist with its first
# sg13g2_buf_1 made a banned delay gate, which has the same pins
BANNED_111_FAULT := $(CHECKS)/fault_banned_111
banned-111-fault: $(ECO_KIT)/banned.txt $(CHANNEL_111_NETLIST)
	@mkdir -p $(BANNED_111_FAULT)
	@sed '0,/^ sg13g2_buf_1 /s// sg13g2_dlygate4sd3_1 /' $(CHANNEL_111_NETLIST) > $(BANNED_111_FAULT)/final.v
	@if cmp -s $(CHANNEL_111_NETLIST) $(BANNED_111_FAULT)/final.v; then echo "the fault changed nothing"; exit 1; fi
	@if $(BANNED_CHECK) $(BANNED_111_FAULT)/final.v > $(BANNED_111_FAULT)/count.log; then \
		echo "the count passed a banned delay gate, so it misses the banned cells"; exit 1; fi
	@grep "^FAIL banned cells: 1 instances" $(BANNED_111_FAULT)/count.log

# Spare cells by master, in each level's routed netlist and GDS, against
# the counts of its spare groups
SPARE_CELLS_CHANNEL_111 := tests/cases/spare_cells_channel_111.txt
SPARE_CELLS_COMBINER_111 := tests/cases/spare_cells_combiner_111.txt
spare-cells-111: $(SPARE_CELLS_CHANNEL_111) $(SPARE_CELLS_COMBINER_111) scripts/count_spare_cells.py \
		$(CHANNEL_111_NETLIST) $(CHANNEL_111)/channel.gds $(COMBINER_111_NETLIST) $(COMBINER_111)/combiner.gds
	python3 scripts/count_spare_cells.py $(SPARE_CELLS_CHANNEL_111) $(CHANNEL_111_NETLIST) $(CHANNEL_111)/channel.gds channel
	python3 scripts/count_spare_cells.py $(SPARE_CELLS_COMBINER_111) $(COMBINER_111_NETLIST) $(COMBINER_111)/combiner.gds

# The count must fail on a copy of the partition's netlist without one
# spare inverter, against the partition's GDS, and on release 1.2's
# partition, which has no spare cell
SPARE_CELLS_111_FAULT := $(CHECKS)/fault_spare_cells_111
spare-cells-111-fault: $(SPARE_CELLS_CHANNEL_111) scripts/count_spare_cells.py $(CHANNEL_111_NETLIST) \
		$(CHANNEL_111)/channel.gds $(CHANNEL_ECO)/final.v $(CHANNEL_ECO)/channel.gds
	@mkdir -p $(SPARE_CELLS_111_FAULT)
	@sed '/ spare_band_x0_y0_inv_1 (/d' $(CHANNEL_111_NETLIST) > $(SPARE_CELLS_111_FAULT)/final.v
	@if cmp -s $(CHANNEL_111_NETLIST) $(SPARE_CELLS_111_FAULT)/final.v; then echo "the fault changed nothing"; exit 1; fi
	@if python3 scripts/count_spare_cells.py $(SPARE_CELLS_CHANNEL_111) $(SPARE_CELLS_111_FAULT)/final.v \
		$(CHANNEL_111)/channel.gds channel > $(SPARE_CELLS_111_FAULT)/removed.log 2>&1; then \
		echo "the spare cell count passed a netlist without spare_band_x0_y0_inv_1"; exit 1; fi
	@grep "^FAIL spare cells" $(SPARE_CELLS_111_FAULT)/removed.log
	@grep -q "^FAIL spare cells: 1 spare cells only in the GDS, first spare_band_x0_y0_inv_1$$" \
		$(SPARE_CELLS_111_FAULT)/removed.log
	@if python3 scripts/count_spare_cells.py $(SPARE_CELLS_CHANNEL_111) $(CHANNEL_ECO)/final.v $(CHANNEL_ECO)/channel.gds \
		channel > $(SPARE_CELLS_111_FAULT)/released.log 2>&1; then \
		echo "the spare cell count passed release 1.2's partition, so it misses the missing spare cells"; exit 1; fi
	@grep "^FAIL spare cells: 0 spare groups, expected 16" $(SPARE_CELLS_111_FAULT)/released.log

# Spare cells on their own ties alone, and no other cell on a spare net, at
# both levels
spare-connections-111: $(CHANNEL_111_NETLIST) $(COMBINER_111_NETLIST) scripts/spare_connections.py
	python3 scripts/spare_connections.py $(CHANNEL_111_NETLIST) channel
	python3 scripts/spare_connections.py $(COMBINER_111_NETLIST) combiner

# The check must fail at each level on a spare output joined to the core
# reset input, and on a cell's tie-high reset moved onto a spare tie-low net
SPARE_CONNECTIONS_111_FAULT := $(CHECKS)/fault_spare_connections_111
spare-connections-111-fault: $(CHANNEL_111_NETLIST) $(COMBINER_111_NETLIST) scripts/spare_connections.py
	@rm -rf $(SPARE_CONNECTIONS_111_FAULT)
	@mkdir -p $(SPARE_CONNECTIONS_111_FAULT)
	@for level in channel combiner; do \
		netlist=$(BUILD)/$${level}_111/final.v; folder=$(SPARE_CONNECTIONS_111_FAULT)/$$level; mkdir -p $$folder; \
		sed 's/\( spare_band_x0_y0_buf2_0 (.A([a-z0-9_]*)\));/\1, .X(rst_n));/' $$netlist > $$folder/output.v; \
		sed '0,/.RESET_B(tie_high_[0-9]*_net)/s//.RESET_B(spare_band_x0_y0_tie_0_net)/' $$netlist > $$folder/input.v; \
		for fault in output input; do \
			if cmp -s $$netlist $$folder/$$fault.v; then echo "the $$fault fault changed nothing in $$netlist"; exit 1; fi; \
			if python3 scripts/spare_connections.py $$folder/$$fault.v $$level > $$folder/$$fault.log; then \
				echo "the spare connections of $$level passed the $$fault fault"; exit 1; fi; \
			echo "$$level, $$fault fault: $$(grep -m 1 "^FAIL" $$folder/$$fault.log)"; \
		done; \
	done
