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

$(COMBINER_BASE_ECO)/combiner.gds: $(COMBINER_BASE_ECO)/final.odb $(CHANNEL_ECO)/channel.gds $(CHANNEL_ECO)/channel.lef \
	flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd def_file=$(COMBINER_BASE_ECO)/final.def -rd out_file=$@ -rd map_file=$(KIT)/sg13g2.map \
		-rd lef_files="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef $(abspath $(CHANNEL_ECO))/channel.lef" \
		-rd gds_files="$(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/$(SRAM).gds $(abspath $(CHANNEL_ECO))/channel.gds" \
		> $(COMBINER_BASE_ECO)/gds.log 2>&1 || { tail -5 $(COMBINER_BASE_ECO)/gds.log; exit 1; }
	tail -1 $(COMBINER_BASE_ECO)/gds.log
