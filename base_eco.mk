# Release 1.2: base-layer ECO of the top level
#
# Included at the end of the Makefile, after metal_eco.mk, whose variables
# it uses. The ECO starts from release 1.1's routed top and may change
# every layer, but moves no cell of it.

COMBINER_BASE_ECO := $(BUILD)/combiner_base_eco
BASE_ECO_FLOW := flow/combiner/base_eco.tcl flow/eco/base_steps.tcl flow/combiner/eco_setup.tcl flow/eco/metal_steps.tcl \
	$(ECO_FLOW)

.PHONY: base-eco

base-eco: $(COMBINER_BASE_ECO)/combiner.gds
	$(BANNED_CHECK) $(COMBINER_BASE_ECO)/final.v

# Branch the output register's reset, replace the tie-high tree, add the
# spares, route the changes, then check and time the layout
$(COMBINER_BASE_ECO)/final.sum: $(COMBINER_METAL_ECO)/final.odb $(COMBINER_ECO_VIEWS) $(KIT_UPDATE) $(BASE_ECO_FLOW) \
	$(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER_BASE_ECO)/final.odb: $(COMBINER_BASE_ECO)/final.sum
	$(call lay_out,flow/combiner/base_eco.tcl,$(COMBINER_BASE_ECO)/eco.log)
	grep -h "^tie-high tree\|^took\|^split\|^built\|^replaced\|^added\|^flow check\|^rerouted\|^cells_\|^tie_high\|^reset_buffers\|^spare_cells\|^nets_rerouted\|^area_\|^leakage_\|^timed\|recovery at\|removal at\|reset at" \
		$(COMBINER_BASE_ECO)/eco.log
$(COMBINER_BASE_ECO)/final.def $(COMBINER_BASE_ECO)/final.v $(COMBINER_BASE_ECO)/final.spef: $(COMBINER_BASE_ECO)/final.odb

$(COMBINER_BASE_ECO)/gds.sum: $(COMBINER_BASE_ECO)/final.def $(CHANNEL_ECO)/channel.lef $(CHANNEL_ECO)/channel.gds $(MERGE_INPUTS) FORCE
	$(merge_sum)
$(COMBINER_BASE_ECO)/combiner.gds: $(COMBINER_BASE_ECO)/gds.sum
	$(call merge_gds,$(COMBINER_BASE_ECO),$@,$(CHANNEL_ECO))

# Picture of the spare groups and the output register's reset branch on the
# band of the top level
.PHONY: image-base-eco
image-base-eco: doc/images/combiner_base_eco_spares.png
doc/images/combiner_base_eco_spares.png: $(COMBINER_BASE_ECO)/final.odb $(CHANNEL_ECO)/channel.lef flow/combiner/base_eco_image.tcl
	IMAGE_DEF=$(COMBINER_BASE_ECO)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=2400 IMAGE_AREA="0 1250 1800 1700" \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/combiner/base_eco_image.tcl > $(COMBINER_BASE_ECO)/image.log 2>&1 \
		|| { tail -5 $(COMBINER_BASE_ECO)/image.log; exit 1; }
	grep "^highlighted" $(COMBINER_BASE_ECO)/image.log

# Masks that differ from release 1.1's top, compared layer by layer
.PHONY: masks-base-eco
masks-base-eco: $(COMBINER_METAL_ECO)/combiner.gds $(COMBINER_BASE_ECO)/combiner.gds scripts/compare_masks.py
	klayout -zz -r scripts/compare_masks.py -rd before=$(COMBINER_METAL_ECO)/combiner.gds \
		-rd after=$(COMBINER_BASE_ECO)/combiner.gds -rd map_file=$(KIT)/sg13g2.map | tee $(COMBINER_BASE_ECO)/masks.txt
	@grep -q "^masks changed: " $(COMBINER_BASE_ECO)/masks.txt

# Table of the spare groups and their places for the integration notes
.PHONY: spare-table
spare-table: doc/spare_groups.csv
doc/spare_groups.csv: $(COMBINER_BASE_ECO)/final.def scripts/spare_groups.py
	python3 scripts/spare_groups.py $< $@

# Write the cells that the ECO removed into its sign-off configuration's
# frozen exceptions
.PHONY: frozen-except
frozen-except: $(COMBINER_BASE_ECO)/final.odb scripts/frozen_except.py
	python3 scripts/frozen_except.py $(COMBINER_BASE_ECO)/removed_cells.txt signoff/combiner_base_eco.toml

# The ECO's flow checks must stop a copy of the flow with one fault each: the
# reset budget cut to 2.0 ns, which three partitions miss, the displacement
# bound cut to 1 um, the tie and reset net bounds cut to four and five
# loads, and a released cell moved by 0.48 um after routing
BASE_ECO_FAULT := $(BUILD)/faults/base_eco
BASE_ECO_FAULTS := reset_budget:reset displacement:displacement tie_fanout:ties reset_fanout:reset moved_cell:placement
.PHONY: base-eco-fault
base-eco-fault: $(COMBINER_METAL_ECO)/final.odb $(COMBINER_ECO_VIEWS) $(KIT_UPDATE) \
	$(foreach fault,$(BASE_ECO_FAULTS),tests/faults/base_eco_$(firstword $(subst :, ,$(fault))).patch)
	rm -rf $(BASE_ECO_FAULT)
	@for entry in $(BASE_ECO_FAULTS); do \
		fault=$${entry%%:*}; check=$${entry#*:}; folder=$(BASE_ECO_FAULT)/$$fault; \
		mkdir -p $$folder/src && cp -r flow $$folder/src/ && \
		patch -s -p1 -d $$folder/src < tests/faults/base_eco_$$fault.patch || exit 1; \
		if ( ECO_BUILD=$$folder/out $(call lay_out,$$folder/src/flow/combiner/base_eco.tcl,$$folder/eco.log) ) \
			> /dev/null; then echo "the ECO passed the $$fault fault, so its $$check check misses it"; exit 1; fi; \
		grep "^FLOW CHECK FAIL $$check" $$folder/eco.log || { echo "the $$fault fault did not stop at the $$check check"; \
			tail -3 $$folder/eco.log; exit 1; }; \
	done

# Spare cells on their own ties alone, and no other cell on a spare net
.PHONY: spare-connections-base-eco spare-connections-base-eco-fault
spare-connections-base-eco: $(COMBINER_BASE_ECO)/final.v scripts/spare_connections.py
	python3 scripts/spare_connections.py $<

# The check must fail on a spare output joined to a core reset net, and on
# a flop's tie-high reset moved onto a spare tie-low net
SPARE_FAULT := $(BUILD)/faults/spare_connections
spare-connections-base-eco-fault: $(COMBINER_BASE_ECO)/final.v scripts/spare_connections.py
	rm -rf $(SPARE_FAULT)
	mkdir -p $(SPARE_FAULT)
	sed 's/sg13g2_buf_2 spare_x0_y0_buf2_0 (.A(spare_x0_y0_tie_1_net));/sg13g2_buf_2 spare_x0_y0_buf2_0 (.A(spare_x0_y0_tie_1_net), .X(net2330));/' \
		$< > $(SPARE_FAULT)/output.v
	sed '0,/.RESET_B(tie_high_0_net)/s//.RESET_B(spare_x0_y0_tie_0_net)/' $< > $(SPARE_FAULT)/input.v
	@for fault in output input; do \
		if cmp -s $< $(SPARE_FAULT)/$$fault.v; then echo "the $$fault fault changed nothing"; exit 1; fi; \
		if python3 scripts/spare_connections.py $(SPARE_FAULT)/$$fault.v > $(SPARE_FAULT)/$$fault.log; then \
			echo "the spare connections passed the $$fault fault"; exit 1; fi; \
		grep "^FAIL" $(SPARE_FAULT)/$$fault.log | head -2; \
	done

# Trial metal-only edit of release 1.2: a spare buffer and diode put into
# partition 1's reset input, routed and checked, with the masks that change
SPARE_TRIAL := $(BUILD)/spare_trial
.PHONY: spare-trial
spare-trial: SHELL := /bin/bash
spare-trial: $(COMBINER_BASE_ECO)/final.odb $(COMBINER_BASE_ECO)/combiner.gds flow/combiner/spare_trial.tcl scripts/compare_masks.py \
	$(BUILD)/antenna/strict.drc scripts/antenna_strict.py
	mkdir -p $(SPARE_TRIAL)
	$(call lay_out,flow/combiner/spare_trial.tcl,$(SPARE_TRIAL)/trial.log)
	grep -h "^moved\|^flow check\|^timed\|reset at" $(SPARE_TRIAL)/trial.log
	$(call merge_gds,$(SPARE_TRIAL),$(SPARE_TRIAL)/combiner.gds,$(CHANNEL_ECO))
	klayout -zz -r scripts/compare_masks.py -rd before=$(COMBINER_BASE_ECO)/combiner.gds \
		-rd after=$(SPARE_TRIAL)/combiner.gds -rd map_file=$(KIT)/sg13g2.map > $(SPARE_TRIAL)/masks.txt
	grep -v " 0.000$$" $(SPARE_TRIAL)/masks.txt
	$(call antenna_run,$(SPARE_TRIAL)/combiner.gds,combiner,$(SPARE_TRIAL))
	@$(call antenna_check,$(SPARE_TRIAL)/combiner.gds,combiner,$(SPARE_TRIAL),$(SPARE_TRIAL)/final.def)
