# Release 3.0 own checks of the rectangular top
#
# Included at the end of the Makefile, after rect.mk, checks.mk and the
# grade's checks, whose variables and macros it uses. The checks read the
# routed top combiner_rect with release 1.2's partition and write their
# logs under build/checks.

RECT_PARTITION_NETLIST := $(CHANNEL_ECO)/final.v
RECT_NETLIST := $(COMBINER_RECT)/final.v
RECT_OUTLINE := scripts/rect_outline.tcl
RECT_LAYOUT := $(CHECKS)/layout_rect
RECT_FAULTS := $(BUILD)/faults/layout_rect

.PHONY: checks-rect checks-rect-faults scan-shift-combiner-rect scan-shift-combiner-rect-fault xcheck-rect \
	xcheck-rect-fault targets-rect targets-rect-fault banned-rect banned-rect-fault spare-cells-rect \
	spare-cells-rect-fault spare-connections-rect spare-connections-rect-fault sram-registers-rect \
	sram-registers-rect-fault macro-places-rect macro-places-rect-fault

checks-rect: scan-shift-combiner-rect xcheck-rect targets-rect banned-rect spare-cells-rect spare-connections-rect \
	sram-registers-rect macro-places-rect antenna-strict-combiner-rect
checks-rect-faults: scan-shift-combiner-rect-fault xcheck-rect-fault targets-rect-fault banned-rect-fault \
	spare-cells-rect-fault spare-connections-rect-fault sram-registers-rect-fault macro-places-rect-fault \
	antenna-strict-combiner-rect-fault

# Scan shift through the top's chains, flat with the partition's netlist
scan-shift-combiner-rect: $(RECT_PARTITION_NETLIST) $(RECT_NETLIST)
	@$(call trace_chains,combiner,$^,$(CHECKS)/combiner_rect)
	@$(call shift_chains,-DCOMBINER,$^,$(CHECKS)/combiner_rect)

# The shift must fail on a copy of the top's netlist with one scan enable
# tied low, which the trace cannot see
SCAN_RECT_FAULT := $(CHECKS)/fault_scan_rect
scan-shift-combiner-rect-fault: $(RECT_PARTITION_NETLIST) $(RECT_NETLIST) tests/faults/check_scan_enable.tcl
	@mkdir -p $(SCAN_RECT_FAULT)
	@tclsh tests/faults/check_scan_enable.tcl $(RECT_NETLIST) $(SCAN_RECT_FAULT)/final.v
	@$(call trace_chains,combiner,$(RECT_PARTITION_NETLIST) $(SCAN_RECT_FAULT)/final.v,$(SCAN_RECT_FAULT))
	@if ( $(call shift_chains,-DCOMBINER,$(RECT_PARTITION_NETLIST) $(SCAN_RECT_FAULT)/final.v,$(SCAN_RECT_FAULT)) ) \
		> /dev/null; then echo "scan shift passed on the broken chain, so it misses the fault"; exit 1; fi
	@grep -E "^ERROR|^SCAN SHIFT FAIL" $(SCAN_RECT_FAULT)/shift.log

# No unknown control output after reset, and phase_data 0 from reset to the
# first word and known after it, on release 1.1's RTL and the routed netlists
XCHECK_RECT := $(CHECKS)/xcheck_rect
xcheck-rect: $(PHASE_RESET)/src.done $(RECT_PARTITION_NETLIST) $(RECT_NETLIST)
	@mkdir -p $(XCHECK_RECT)
	@$(call four_state,-DPHASE_DATA_RESET,$(PHASE_RESET_RTL),$(XCHECK_RECT)/rtl.log)
	@$(call four_state,-DNETLIST -DPHASE_DATA_RESET,$(RECT_PARTITION_NETLIST) $(RECT_NETLIST),$(XCHECK_RECT)/netlist.log)

# The same run must fail on a copy of the top's netlist whose phase_data[0]
# flop has its reset moved to a tie-high net, on phase_data alone
XCHECK_RECT_FAULT := $(CHECKS)/fault_xcheck_rect
xcheck-rect-fault: $(RECT_PARTITION_NETLIST) $(RECT_NETLIST) tests/faults/phase_data_reset_tied.tcl
	@mkdir -p $(XCHECK_RECT_FAULT)
	@tclsh tests/faults/phase_data_reset_tied.tcl $(RECT_NETLIST) $(XCHECK_RECT_FAULT)/final.v
	$(call xcheck_phase_reset_fault,$(RECT_PARTITION_NETLIST) $(XCHECK_RECT_FAULT)/final.v,$(XCHECK_RECT_FAULT),the rectangle without the reset of phase_data[0])

# Outline targets of the floorplan and the first legal placement. Each
# floorplan check reads the top with the derivative's settings and outline
# targets, and must also pass as a whole, since the targets leave out its
# scan and chain rules.
TARGETS_RECT := $(CHECKS)/targets_rect

# $(call rect_floorplan_check,DATABASE,LOG): run the floorplan check and
# leave its verdict to the targets, which read its log
rect_floorplan_check = echo "floorplan check of combiner_rect: $(1)"; \
	$(COMBINER_RECT_ENV) CHECK_OUTLINE=$(RECT_OUTLINE) CHECK_LEVEL=combiner CHECK_DB=$(1) FLOW_HOOKS=$(TOOL_HOOKS) \
	laypnr -threads $(TOOL_THREADS) -no_splash -exit scripts/check_floorplan.tcl > $(2) 2>&1; true

# $(call rect_targets,FLOORPLAN_LOG,PLACED_LOG): the targets from both
# logs, then each floorplan check's own verdict
rect_targets = status=0; TARGETS_OUTLINE=$(RECT_OUTLINE) \
	TARGETS_FLOORPLAN_LOGS="combiner:floorplan:$(1) combiner:placed:$(2)" tclsh scripts/check_targets.tcl || status=1; \
	for log in $(1) $(2); do \
		grep -h "^FAIL\|^floorplan check" $$log || echo "FAIL floorplan check: no verdict in $$log"; \
		grep -q "^floorplan check: pass" $$log || status=1; \
	done; \
	test $$status -eq 0

targets-rect: $(COMBINER_RECT)/floorplan.odb $(COMBINER_RECT)/resize.odb $(RECT_OUTLINE) scripts/check_floorplan.tcl \
		scripts/check_targets.tcl
	@mkdir -p $(TARGETS_RECT)
	@$(call rect_floorplan_check,$(COMBINER_RECT)/floorplan.odb,$(TARGETS_RECT)/floorplan.log)
	@$(call rect_floorplan_check,$(COMBINER_RECT)/resize.odb,$(TARGETS_RECT)/placed.log)
	@$(call rect_targets,$(TARGETS_RECT)/floorplan.log,$(TARGETS_RECT)/placed.log)

# The targets must fail on copies of the placement with channel 1 lifted
# off the ADC edge, with the second SRAM mirrored so that its pins face the
# phase edge, with phase_valid moved to the ADC edge, with a notch blocked
# in the lower right corner, with the die 20 um higher and with a cell on
# channel 2, each on its own rule
TARGETS_RECT_FAULT := $(CHECKS)/fault_targets_rect
RECT_OUTLINE_FAULTS := partition:row:'u_channel1 stands at y 20.00 um, not on the ADC edge' \
	sram:orientation:'u_prior1.u_macro is MX, R0 expected' \
	pin:pins:'phase_valid at \([0-9.]+, 0\.00\) is not on the top edge' \
	notch:die:'placement blockage from \([0-9.]+, 0\.00\) to \([0-9.]+, [0-9.]+\) covers the corner \([0-9.]+, 0\.00\)' \
	area:die:'[0-9]+ um2, 9400000 um2 at most' \
	keepout:keepout:'.* lies over u_channel2'
targets-rect-fault: $(COMBINER_RECT)/floorplan.odb $(COMBINER_RECT)/resize.odb $(RECT_OUTLINE) scripts/check_floorplan.tcl \
		scripts/check_targets.tcl tests/faults/rect_outline.tcl
	@rm -rf $(TARGETS_RECT_FAULT)
	@mkdir -p $(TARGETS_RECT_FAULT)
	@$(call rect_floorplan_check,$(COMBINER_RECT)/floorplan.odb,$(TARGETS_RECT_FAULT)/floorplan.log)
	@for entry in $(RECT_OUTLINE_FAULTS); do \
		kind=$${entry%%:*}; rule=$$(echo "$$entry" | cut -d: -f2); message=$${entry#*:*:}; \
		folder=$(TARGETS_RECT_FAULT)/$$kind; mkdir -p $$folder; \
		FAULT_KIND=$$kind FAULT_DB=$$folder/resize.odb $(COMBINER_RECT_ENV) \
			$(call lay_out,tests/faults/rect_outline.tcl,$$folder/fault.log); \
		grep "^fault:" $$folder/fault.log; \
		$(call rect_floorplan_check,$$folder/resize.odb,$$folder/placed.log); \
		if ( $(call rect_targets,$(TARGETS_RECT_FAULT)/floorplan.log,$$folder/placed.log) ) > $$folder/targets.log 2>&1; then \
			echo "the targets passed the $$kind fault"; exit 1; fi; \
		grep "^TARGETS FAIL" $$folder/targets.log; \
		grep -E "^FAIL $$rule: $$message" $$folder/placed.log \
			|| { echo "the floorplan check did not name the $$kind fault on its $$rule rule"; exit 1; }; \
	done

# No banned master in the routed netlists of the top and the partition
banned-rect: $(ECO_KIT)/banned.txt $(RECT_PARTITION_NETLIST) $(RECT_NETLIST)
	$(BANNED_CHECK) $(RECT_PARTITION_NETLIST) $(RECT_NETLIST)

# The count must fail on a copy of the top's netlist with its first
# sg13g2_buf_1 made a banned delay gate, which has the same pins
BANNED_RECT_FAULT := $(CHECKS)/fault_banned_rect
banned-rect-fault: $(ECO_KIT)/banned.txt $(RECT_NETLIST)
	@mkdir -p $(BANNED_RECT_FAULT)
	@sed '0,/^ sg13g2_buf_1 /s// sg13g2_dlygate4sd3_1 /' $(RECT_NETLIST) > $(BANNED_RECT_FAULT)/final.v
	@if cmp -s $(RECT_NETLIST) $(BANNED_RECT_FAULT)/final.v; then echo "the fault changed nothing"; exit 1; fi
	@if $(BANNED_CHECK) $(BANNED_RECT_FAULT)/final.v > $(BANNED_RECT_FAULT)/count.log; then \
		echo "the count passed a banned delay gate, so it misses the banned cells"; exit 1; fi
	@grep "^FAIL banned cells: 1 instances" $(BANNED_RECT_FAULT)/count.log

# Spare cells by master, in the routed netlist and the GDS, against the
# counts of the spare groups, which the derivative places as the grade's
# top does
SPARE_CELLS_RECT := tests/cases/spare_cells_combiner_111.txt
spare-cells-rect: $(SPARE_CELLS_RECT) scripts/count_spare_cells.py $(RECT_NETLIST) $(COMBINER_RECT)/combiner.gds
	python3 scripts/count_spare_cells.py $(SPARE_CELLS_RECT) $(RECT_NETLIST) $(COMBINER_RECT)/combiner.gds

# The count must fail on a copy of the netlist without one spare inverter,
# against the GDS, and on the synthesized netlist, which has no spare cell
SPARE_CELLS_RECT_FAULT := $(CHECKS)/fault_spare_cells_rect
spare-cells-rect-fault: $(SPARE_CELLS_RECT) scripts/count_spare_cells.py $(RECT_NETLIST) $(COMBINER_RECT)/synth.v \
		$(COMBINER_RECT)/combiner.gds
	@mkdir -p $(SPARE_CELLS_RECT_FAULT)
	@sed '/ spare_band_x0_y0_inv_1 (/d' $(RECT_NETLIST) > $(SPARE_CELLS_RECT_FAULT)/final.v
	@if cmp -s $(RECT_NETLIST) $(SPARE_CELLS_RECT_FAULT)/final.v; then echo "the fault changed nothing"; exit 1; fi
	@if python3 scripts/count_spare_cells.py $(SPARE_CELLS_RECT) $(SPARE_CELLS_RECT_FAULT)/final.v \
		$(COMBINER_RECT)/combiner.gds > $(SPARE_CELLS_RECT_FAULT)/removed.log 2>&1; then \
		echo "the spare cell count passed a netlist without spare_band_x0_y0_inv_1"; exit 1; fi
	@grep "^FAIL spare cells" $(SPARE_CELLS_RECT_FAULT)/removed.log
	@grep -q "^FAIL spare cells: 1 spare cells only in the GDS, first spare_band_x0_y0_inv_1$$" \
		$(SPARE_CELLS_RECT_FAULT)/removed.log
	@if python3 scripts/count_spare_cells.py $(SPARE_CELLS_RECT) $(COMBINER_RECT)/synth.v $(COMBINER_RECT)/combiner.gds \
		> $(SPARE_CELLS_RECT_FAULT)/synthesized.log 2>&1; then \
		echo "the spare cell count passed the synthesized netlist, so it misses the missing spare cells"; exit 1; fi
	@grep "^FAIL spare cells: 0 spare groups, expected 28" $(SPARE_CELLS_RECT_FAULT)/synthesized.log

# Spare cells on their own ties alone, and no other cell on a spare net
spare-connections-rect: $(RECT_NETLIST) scripts/spare_connections.py
	python3 scripts/spare_connections.py $(RECT_NETLIST) combiner

# The check must fail on a spare output joined to the core reset input, and
# on a cell's tie-high reset moved onto a spare tie-low net
SPARE_CONNECTIONS_RECT_FAULT := $(CHECKS)/fault_spare_connections_rect
spare-connections-rect-fault: $(RECT_NETLIST) scripts/spare_connections.py
	@rm -rf $(SPARE_CONNECTIONS_RECT_FAULT)
	@mkdir -p $(SPARE_CONNECTIONS_RECT_FAULT)
	@sed 's/\( spare_band_x0_y0_buf2_0 (.A([a-z0-9_]*)\));/\1, .X(rst_n));/' $(RECT_NETLIST) \
		> $(SPARE_CONNECTIONS_RECT_FAULT)/output.v
	@sed '0,/.RESET_B(tie_high_[0-9]*_net)/s//.RESET_B(spare_band_x0_y0_tie_0_net)/' $(RECT_NETLIST) \
		> $(SPARE_CONNECTIONS_RECT_FAULT)/input.v
	@for fault in output input; do \
		if cmp -s $(RECT_NETLIST) $(SPARE_CONNECTIONS_RECT_FAULT)/$$fault.v; then echo "the $$fault fault changed nothing"; exit 1; fi; \
		if python3 scripts/spare_connections.py $(SPARE_CONNECTIONS_RECT_FAULT)/$$fault.v combiner \
			> $(SPARE_CONNECTIONS_RECT_FAULT)/$$fault.log; then \
			echo "the spare connections passed the $$fault fault"; exit 1; fi; \
		echo "$$fault fault: $$(grep -m 1 "^FAIL" $(SPARE_CONNECTIONS_RECT_FAULT)/$$fault.log)"; \
	done

# Every SRAM output into its register within 100 um through at most one
# buffer. The check reports every miss with the largest distance.
rect_sram_registers = CHECK_LEVEL=combiner CHECK_DEF=$(1) CHECK_PARTITION_LEF=$(CHANNEL_ECO)/channel.lef \
	$(call grade_layout_check,scripts/sram_registers.tcl,$(2))

sram-registers-rect: $(COMBINER_RECT)/final.def $(CHANNEL_ECO)/channel.lef scripts/sram_registers.tcl
	@mkdir -p $(RECT_LAYOUT)
	@echo "SRAM output registers of combiner_rect"
	@status=0; $(call rect_sram_registers,$(COMBINER_RECT)/final.def,$(RECT_LAYOUT)/sram_registers.log) || status=1; \
		grep -E "$(SRAM_REGISTERS_LINES)" $(RECT_LAYOUT)/sram_registers.log || status=1; \
		exit $$status

# The check must fail on a copy of the DEF with the register of u_prior0's
# A_DOUT[0] moved 5,000 um to the right, and name it the farthest. No other
# register of the die can be that far from its SRAM, so the fault is seen
# whatever the other distances are.
SRAM_REGISTER_RECT_MOVED := u_prior.g_sram_output[0].word_q[0]$$_DFF_P_
sram-registers-rect-fault: $(COMBINER_RECT)/final.def $(CHANNEL_ECO)/channel.lef scripts/sram_registers.tcl \
		tests/faults/move_component.py
	@rm -rf $(RECT_FAULTS)/sram_registers
	@mkdir -p $(RECT_FAULTS)/sram_registers
	@python3 tests/faults/move_component.py $(COMBINER_RECT)/final.def $(RECT_FAULTS)/sram_registers/final.def \
		'$(SRAM_REGISTER_RECT_MOVED)' 5000 0
	@if $(call rect_sram_registers,$(RECT_FAULTS)/sram_registers/final.def,$(RECT_FAULTS)/sram_registers/check.log); then \
		echo "the SRAM register check passed the moved register"; exit 1; fi
	@grep -E "^SRAM REGISTERS FAIL: combiner, .*largest [0-9.]+ um from u_prior0.u_macro/A_DOUT\[0\] to u_prior.g_sram_output" \
		$(RECT_FAULTS)/sram_registers/check.log || { echo "the SRAM register check did not name the moved register"; exit 1; }

# Die and macro places of the routed top against the places that the
# floorplan's rules give
rect_macro_places = PLACES_LEVEL=combiner PLACES_DEF=$(1) PLACES_PARTITION_LEF=$(CHANNEL_ECO)/channel.lef \
	PLACES_LIST=$(2) PLACES_REFERENCE=$(RECT_LAYOUT)/places_expected.txt PLACES_SUPPLY=0 \
	$(call grade_layout_check,scripts/macro_places.tcl,$(3))

$(RECT_LAYOUT)/places_expected.txt: $(RECT_OUTLINE) scripts/rect_places.tcl $(CHANNEL_ECO)/channel.lef
	@mkdir -p $(@D)
	tclsh scripts/rect_places.tcl $(RECT_OUTLINE) $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
		$(KIT)/lef/$(SRAM).lef $(CHANNEL_ECO)/channel.lef $@

macro-places-rect: $(COMBINER_RECT)/final.def $(RECT_LAYOUT)/places_expected.txt scripts/macro_places.tcl
	@echo "die and macros of combiner_rect against the floorplan's rules"
	@status=0; $(call rect_macro_places,$(COMBINER_RECT)/final.def,$(RECT_LAYOUT)/places.txt,$(RECT_LAYOUT)/places.log) \
		|| status=1; grep -E "$(MACRO_PLACES_LINES)" $(RECT_LAYOUT)/places.log || status=1; exit $$status

# The comparison must fail on a copy of the DEF with u_prior2 moved by one
# site (0.48 um) to the right
macro-places-rect-fault: $(COMBINER_RECT)/final.def $(RECT_LAYOUT)/places_expected.txt scripts/macro_places.tcl \
		tests/faults/move_component.py
	@rm -rf $(RECT_FAULTS)/macro_places
	@mkdir -p $(RECT_FAULTS)/macro_places
	@python3 tests/faults/move_component.py $(COMBINER_RECT)/final.def $(RECT_FAULTS)/macro_places/final.def \
		u_prior2.u_macro 0.48 0
	@if $(call rect_macro_places,$(RECT_FAULTS)/macro_places/final.def,$(RECT_FAULTS)/macro_places/places.txt,$(RECT_FAULTS)/macro_places/check.log); then \
		echo "the macro comparison passed the moved SRAM"; exit 1; fi
	@grep "^FAIL sram: sram u_prior2.u_macro at (3485.280 1043.240) R0 here, (3484.800 1043.240) R0 in the reference" \
		$(RECT_FAULTS)/macro_places/check.log || { echo "the macro comparison did not name the moved SRAM"; exit 1; }
	@grep "^MACRO PLACES FAIL" $(RECT_FAULTS)/macro_places/check.log
