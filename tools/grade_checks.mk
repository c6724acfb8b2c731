# Own checks of the L block's new implementations
#
# Included after grade.mk and checks.mk, whose variables and macros it uses.
# The checks read the routed netlists and layouts of both levels of a
# derivative and write their logs under build/checks. Release 2.0's grade
# takes them here, and lp_checks.mk the power revision.

# $(call floorplan_check,SETTINGS,LEVEL,STAGE,DATABASE,FOLDER): run the
# floorplan check and leave its verdict to the targets, which read its log
floorplan_check = echo "floorplan check of $(2) at $(3): $(4)"; \
	$(1) CHECK_LEVEL=$(2) CHECK_DB=$(4) FLOW_HOOKS=$(TOOL_HOOKS) laypnr -threads $(TOOL_THREADS) -no_splash -exit \
	scripts/check_floorplan.tcl > $(5)/$(2)_$(3).log 2>&1; true

# $(call derivative_checks,NAME,SUFFIX,SOURCES,TIED_PIN) defines
# checks-SUFFIX, checks-SUFFIX-faults and each of their targets for the
# levels CHANNEL_NAME and COMBINER_NAME of derivative.mk, whose RTL is in
# SOURCES/src. The spare cells are counted against
# tests/cases/spare_cells_LEVEL_SUFFIX.txt. TIED_PIN is an input pin that a
# tie-high net reaches at both levels.
define derivative_checks
CHANNEL_$(1)_NETLIST := $$(CHANNEL_$(1))/final.v
COMBINER_$(1)_NETLIST := $$(COMBINER_$(1))/final.v

.PHONY: checks-$(2) checks-$(2)-faults scan-shift-channel-$(2) scan-shift-combiner-$(2) scan-shift-$(2)-fault \
	xcheck-$(2) xcheck-$(2)-fault targets-$(2) targets-$(2)-fault floorplan-$(2) banned-$(2) banned-$(2)-fault spare-cells-$(2) \
	spare-cells-$(2)-fault spare-connections-$(2) spare-connections-$(2)-fault

checks-$(2): scan-shift-channel-$(2) scan-shift-combiner-$(2) xcheck-$(2) targets-$(2) banned-$(2) spare-cells-$(2) \
	spare-connections-$(2)
checks-$(2)-faults: scan-shift-$(2)-fault xcheck-$(2)-fault targets-$(2)-fault banned-$(2)-fault spare-cells-$(2)-fault \
	spare-connections-$(2)-fault

# Scan shift through the partition's chains, then through the top's flat
# with the partitions' netlist
scan-shift-channel-$(2): $$(CHANNEL_$(1)_NETLIST)
	@$$(call trace_chains,channel,$$<,$$(CHECKS)/channel_$(2))
	@$$(call shift_chains,,$$<,$$(CHECKS)/channel_$(2))

scan-shift-combiner-$(2): $$(CHANNEL_$(1)_NETLIST) $$(COMBINER_$(1)_NETLIST)
	@$$(call trace_chains,combiner,$$^,$$(CHECKS)/combiner_$(2))
	@$$(call shift_chains,-DCOMBINER,$$^,$$(CHECKS)/combiner_$(2))

# The shift must fail on a copy of the partition's netlist with one scan
# enable tied low, which the trace cannot see
SCAN_$(1)_FAULT := $$(CHECKS)/fault_scan_$(2)
scan-shift-$(2)-fault: $$(CHANNEL_$(1)_NETLIST) tests/faults/check_scan_enable.tcl
	@mkdir -p $$(SCAN_$(1)_FAULT)
	@tclsh tests/faults/check_scan_enable.tcl $$< $$(SCAN_$(1)_FAULT)/final.v
	@$$(call trace_chains,channel,$$(SCAN_$(1)_FAULT)/final.v,$$(SCAN_$(1)_FAULT))
	@if ( $$(call shift_chains,,$$(SCAN_$(1)_FAULT)/final.v,$$(SCAN_$(1)_FAULT)) ) > /dev/null; then \
		echo "scan shift passed on the broken chain, so it misses the fault"; exit 1; fi
	@grep -E "^ERROR|^SCAN SHIFT FAIL" $$(SCAN_$(1)_FAULT)/shift.log

# No unknown control output after reset, and phase_data 0 from reset to the
# first word and known after it, on the derivative's RTL and routed
# netlists. The netlists run without delays, so the bench's 10 ns period
# times the same cycles as any core period.
XCHECK_$(1) := $$(CHECKS)/xcheck_$(2)
xcheck-$(2): $(3)/src.done $$(CHANNEL_$(1)_NETLIST) $$(COMBINER_$(1)_NETLIST)
	@mkdir -p $$(XCHECK_$(1))
	@$$(call four_state,-DPHASE_DATA_RESET,$$(addprefix $(3)/src/,$$(BENCH_RTL)),$$(XCHECK_$(1))/rtl.log)
	@$$(call four_state,-DNETLIST -DPHASE_DATA_RESET,$$(CHANNEL_$(1)_NETLIST) $$(COMBINER_$(1)_NETLIST),$$(XCHECK_$(1))/netlist.log)

# The same run must fail on a copy of the top's netlist whose phase_data[0]
# flop has its reset moved to a tie-high net, on phase_data alone
XCHECK_$(1)_FAULT := $$(CHECKS)/fault_xcheck_$(2)
xcheck-$(2)-fault: $$(CHANNEL_$(1)_NETLIST) $$(COMBINER_$(1)_NETLIST) tests/faults/phase_data_reset_tied.tcl
	@mkdir -p $$(XCHECK_$(1)_FAULT)
	@tclsh tests/faults/phase_data_reset_tied.tcl $$(COMBINER_$(1)_NETLIST) $$(XCHECK_$(1)_FAULT)/final.v
	$$(call xcheck_phase_reset_fault,$$(CHANNEL_$(1)_NETLIST) $$(XCHECK_$(1)_FAULT)/final.v,$$(XCHECK_$(1)_FAULT),the top without the reset of phase_data[0])

# Floorplan targets of each level's floorplan and first legal placement, as
# the released targets judge them, then the IR drop of the derivative's
# whole sign-off runs. Each floorplan check reads the level with the
# derivative's settings, the top with its partition views. The targets table
# leaves out the floorplan check's keep-out, scan and chain rules and its
# utilization after placement, so every check must also pass as a whole.
TARGETS_$(1) := $$(CHECKS)/targets_$(2)
TARGETS_SIGNOFF_$(1) := channel:$$(BUILD)/signoff/channel_$(2)/report.json \
	combiner:$$(BUILD)/signoff/combiner_$(2)/report.json
TARGET_$(1)_STAGES := channel:floorplan channel:placed combiner:floorplan combiner:placed
target_$(2)_logs = $$(foreach stage,$$(TARGET_$(1)_STAGES),$$(stage):$$(1)/$$(subst :,_,$$(stage)).log)

# $$(call floorplan_checks_$(2),FOLDER,CHANNEL_PLACED): the floorplan checks
# of both levels, with the partition's placement from CHANNEL_PLACED
floorplan_checks_$(2) = mkdir -p $$(1); \
	$$(call floorplan_check,$$(CHANNEL_$(1)_ENV),channel,floorplan,$$(CHANNEL_$(1))/floorplan.odb,$$(1)); \
	$$(call floorplan_check,$$(CHANNEL_$(1)_ENV),channel,placed,$$(2),$$(1)); \
	$$(call floorplan_check,$$(COMBINER_$(1)_ENV),combiner,floorplan,$$(COMBINER_$(1))/floorplan.odb,$$(1)); \
	$$(call floorplan_check,$$(COMBINER_$(1)_ENV),combiner,placed,$$(COMBINER_$(1))/resize.odb,$$(1))

# $$(call floorplan_verdicts_$(2),FOLDER): each floorplan check's own
# verdict, which clears status on a failure or a missing verdict
floorplan_verdicts_$(2) = for log in $$(foreach stage,$$(TARGET_$(1)_STAGES),$$(1)/$$(subst :,_,$$(stage)).log); do \
		grep -h "^FAIL\|^floorplan check" $$$$log || echo "FAIL floorplan check: no verdict in $$$$log"; \
		grep -q "^floorplan check: pass" $$$$log || status=1; \
	done

# $$(call targets_$(2),FOLDER,CHANNEL_PLACED): the floorplan checks, then the
# targets and each floorplan check's own verdict
targets_$(2) = $$(call floorplan_checks_$(2),$$(1),$$(2)); \
	status=0; TARGETS_FLOORPLAN_LOGS="$$(call target_$(2)_logs,$$(1))" TARGETS_SIGNOFF="$$(TARGETS_SIGNOFF_$(1))" \
		tclsh scripts/check_targets.tcl || status=1; \
	$$(call floorplan_verdicts_$(2),$$(1)); \
	test $$$$status -eq 0

# The floorplan checks alone, which need no sign-off run, for CI on the
# levels' first legal placements
FLOORPLAN_$(1) := $$(CHECKS)/floorplan_$(2)
floorplan-$(2): $$(CHANNEL_$(1))/floorplan.odb $$(CHANNEL_$(1))/detail.odb $$(COMBINER_$(1))/floorplan.odb \
		$$(COMBINER_$(1))/resize.odb
	@$$(call floorplan_checks_$(2),$$(FLOORPLAN_$(1)),$$(CHANNEL_$(1))/detail.odb); \
	status=0; $$(call floorplan_verdicts_$(2),$$(FLOORPLAN_$(1))); \
	test $$$$status -eq 0

targets-$(2): $$(CHANNEL_$(1))/floorplan.odb $$(CHANNEL_$(1))/detail.odb $$(COMBINER_$(1))/floorplan.odb $$(COMBINER_$(1))/resize.odb
	@$$(call targets_$(2),$$(TARGETS_$(1)),$$(CHANNEL_$(1))/detail.odb)

# The targets must fail on a placed partition with a cell inside an SRAM's
# halo, which only the floorplan check's own verdict sees, without the
# partition's sign-off report, and on a partition IR drop of 3.2%, which
# takes the two levels' sum over 3%
TARGETS_$(1)_FAULT := $$(CHECKS)/fault_targets_$(2)
targets-$(2)-fault: $$(CHANNEL_$(1))/floorplan.odb $$(CHANNEL_$(1))/detail.odb $$(COMBINER_$(1))/floorplan.odb \
		$$(COMBINER_$(1))/resize.odb tests/faults/cell_in_halo.tcl
	@mkdir -p $$(TARGETS_$(1)_FAULT)
	@FAULT_DB=$$(TARGETS_$(1)_FAULT)/detail.odb $$(CHANNEL_$(1)_ENV) \
		$$(call lay_out,tests/faults/cell_in_halo.tcl,$$(TARGETS_$(1)_FAULT)/fault.log)
	@grep "^fault:" $$(TARGETS_$(1)_FAULT)/fault.log
	@if ( $$(call targets_$(2),$$(TARGETS_$(1)_FAULT),$$(TARGETS_$(1)_FAULT)/detail.odb) ) > $$(TARGETS_$(1)_FAULT)/halo.log 2>&1; then \
		echo "the targets passed a cell inside an SRAM's halo"; exit 1; fi
	@grep "^FAIL halo: .* lies in the halo of" $$(TARGETS_$(1)_FAULT)/halo.log
	@grep "^floorplan check: 1 failures in $$(TARGETS_$(1)_FAULT)/detail.odb" $$(TARGETS_$(1)_FAULT)/halo.log
	@if TARGETS_FLOORPLAN_LOGS="$$(call target_$(2)_logs,$$(TARGETS_$(1)_FAULT))" \
		TARGETS_SIGNOFF="channel:$$(TARGETS_$(1)_FAULT)/missing.json combiner:$$(BUILD)/signoff/combiner_$(2)/report.json" \
		tclsh scripts/check_targets.tcl > $$(TARGETS_$(1)_FAULT)/missing.log; then \
		echo "the targets passed without the partition's sign-off report"; exit 1; fi
	@grep "^FAIL IR drop of both levels: not run: no $$(TARGETS_$(1)_FAULT)/missing.json" $$(TARGETS_$(1)_FAULT)/missing.log
	@if TARGETS_FLOORPLAN_LOGS="$$(call target_$(2)_logs,$$(TARGETS_$(1)_FAULT))" \
		TARGETS_SIGNOFF="channel:tests/cases/ir_over_share.json combiner:$$(BUILD)/signoff/combiner_$(2)/report.json" \
		tclsh scripts/check_targets.tcl > $$(TARGETS_$(1)_FAULT)/ir.log; then \
		echo "the targets passed a partition IR drop of 3.2%"; exit 1; fi
	@grep -E "^FAIL IR drop of both levels: [0-9.]+% " $$(TARGETS_$(1)_FAULT)/ir.log

# No banned master in either level's routed netlist
banned-$(2): $$(ECO_KIT)/banned.txt $$(CHANNEL_$(1)_NETLIST) $$(COMBINER_$(1)_NETLIST)
	$$(BANNED_CHECK) $$(CHANNEL_$(1)_NETLIST) $$(COMBINER_$(1)_NETLIST)

# The count must fail on a copy of the partition's netlist with its first
# sg13g2_buf_1 made a banned delay gate, which has the same pins
BANNED_$(1)_FAULT := $$(CHECKS)/fault_banned_$(2)
banned-$(2)-fault: $$(ECO_KIT)/banned.txt $$(CHANNEL_$(1)_NETLIST)
	@mkdir -p $$(BANNED_$(1)_FAULT)
	@sed '0,/^ sg13g2_buf_1 /s// sg13g2_dlygate4sd3_1 /' $$(CHANNEL_$(1)_NETLIST) > $$(BANNED_$(1)_FAULT)/final.v
	@if cmp -s $$(CHANNEL_$(1)_NETLIST) $$(BANNED_$(1)_FAULT)/final.v; then echo "the fault changed nothing"; exit 1; fi
	@if $$(BANNED_CHECK) $$(BANNED_$(1)_FAULT)/final.v > $$(BANNED_$(1)_FAULT)/count.log; then \
		echo "the count passed a banned delay gate, so it misses the banned cells"; exit 1; fi
	@grep "^FAIL banned cells: 1 instances" $$(BANNED_$(1)_FAULT)/count.log

# Spare cells by master, in each level's routed netlist and GDS, against
# the counts of its spare groups
SPARE_CELLS_CHANNEL_$(1) := tests/cases/spare_cells_channel_$(2).txt
SPARE_CELLS_COMBINER_$(1) := tests/cases/spare_cells_combiner_$(2).txt
spare-cells-$(2): $$(SPARE_CELLS_CHANNEL_$(1)) $$(SPARE_CELLS_COMBINER_$(1)) scripts/count_spare_cells.py \
		$$(CHANNEL_$(1)_NETLIST) $$(CHANNEL_$(1))/channel.gds $$(COMBINER_$(1)_NETLIST) $$(COMBINER_$(1))/combiner.gds
	python3 scripts/count_spare_cells.py $$(SPARE_CELLS_CHANNEL_$(1)) $$(CHANNEL_$(1)_NETLIST) $$(CHANNEL_$(1))/channel.gds channel
	python3 scripts/count_spare_cells.py $$(SPARE_CELLS_COMBINER_$(1)) $$(COMBINER_$(1)_NETLIST) $$(COMBINER_$(1))/combiner.gds

# The count must fail on a copy of the partition's netlist without one
# spare inverter, against the partition's GDS, and on release 1.2's
# partition, which has no spare cell
SPARE_CELLS_$(1)_FAULT := $$(CHECKS)/fault_spare_cells_$(2)
spare-cells-$(2)-fault: $$(SPARE_CELLS_CHANNEL_$(1)) scripts/count_spare_cells.py $$(CHANNEL_$(1)_NETLIST) \
		$$(CHANNEL_$(1))/channel.gds $$(CHANNEL_ECO)/final.v $$(CHANNEL_ECO)/channel.gds
	@mkdir -p $$(SPARE_CELLS_$(1)_FAULT)
	@sed '/ spare_band_x0_y0_inv_1 (/d' $$(CHANNEL_$(1)_NETLIST) > $$(SPARE_CELLS_$(1)_FAULT)/final.v
	@if cmp -s $$(CHANNEL_$(1)_NETLIST) $$(SPARE_CELLS_$(1)_FAULT)/final.v; then echo "the fault changed nothing"; exit 1; fi
	@if python3 scripts/count_spare_cells.py $$(SPARE_CELLS_CHANNEL_$(1)) $$(SPARE_CELLS_$(1)_FAULT)/final.v \
		$$(CHANNEL_$(1))/channel.gds channel > $$(SPARE_CELLS_$(1)_FAULT)/removed.log 2>&1; then \
		echo "the spare cell count passed a netlist without spare_band_x0_y0_inv_1"; exit 1; fi
	@grep "^FAIL spare cells" $$(SPARE_CELLS_$(1)_FAULT)/removed.log
	@grep -q "^FAIL spare cells: 1 spare cells only in the GDS, first spare_band_x0_y0_inv_1$$$$" \
		$$(SPARE_CELLS_$(1)_FAULT)/removed.log
	@if python3 scripts/count_spare_cells.py $$(SPARE_CELLS_CHANNEL_$(1)) $$(CHANNEL_ECO)/final.v $$(CHANNEL_ECO)/channel.gds \
		channel > $$(SPARE_CELLS_$(1)_FAULT)/released.log 2>&1; then \
		echo "the spare cell count passed release 1.2's partition, so it misses the missing spare cells"; exit 1; fi
	@grep "^FAIL spare cells: 0 spare groups, expected 16" $$(SPARE_CELLS_$(1)_FAULT)/released.log

# Spare cells on their own ties alone, and no other cell on a spare net, at
# both levels
spare-connections-$(2): $$(CHANNEL_$(1)_NETLIST) $$(COMBINER_$(1)_NETLIST) scripts/spare_connections.py
	python3 scripts/spare_connections.py $$(CHANNEL_$(1)_NETLIST) channel
	python3 scripts/spare_connections.py $$(COMBINER_$(1)_NETLIST) combiner

# The check must fail at each level on a spare output joined to the core
# reset input, and on a cell's tie-high input moved onto a spare tie-low net
SPARE_CONNECTIONS_$(1)_FAULT := $$(CHECKS)/fault_spare_connections_$(2)
spare-connections-$(2)-fault: $$(CHANNEL_$(1)_NETLIST) $$(COMBINER_$(1)_NETLIST) scripts/spare_connections.py
	@rm -rf $$(SPARE_CONNECTIONS_$(1)_FAULT)
	@mkdir -p $$(SPARE_CONNECTIONS_$(1)_FAULT)
	@for level in channel combiner; do \
		netlist=$$(BUILD)/$$$${level}_$(2)/final.v; folder=$$(SPARE_CONNECTIONS_$(1)_FAULT)/$$$$level; mkdir -p $$$$folder; \
		sed 's/\( spare_band_x0_y0_buf2_0 (.A([a-z0-9_]*)\));/\1, .X(rst_n));/' $$$$netlist > $$$$folder/output.v; \
		sed '0,/.$(4)(tie_high_[0-9]*_net)/s//.$(4)(spare_band_x0_y0_tie_0_net)/' $$$$netlist > $$$$folder/input.v; \
		for fault in output input; do \
			if cmp -s $$$$netlist $$$$folder/$$$$fault.v; then echo "the $$$$fault fault changed nothing in $$$$netlist"; exit 1; fi; \
			if python3 scripts/spare_connections.py $$$$folder/$$$$fault.v $$$$level > $$$$folder/$$$$fault.log; then \
				echo "the spare connections of $$$$level passed the $$$$fault fault"; exit 1; fi; \
			echo "$$$$level, $$$$fault fault: $$$$(grep -m 1 "^FAIL" $$$$folder/$$$$fault.log)"; \
		done; \
	done
endef

# Release 2.0: the 111 MHz grade
$(eval $(call derivative_checks,111,$(GRADE),$(GRADE_DIR),RESET_B))
