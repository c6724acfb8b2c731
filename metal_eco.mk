# Release 1.1: metal-only ECO of the released top level
#
# Included at the end of the Makefile, after eco.mk and phase_reset.mk,
# whose variables it uses. The ECO starts from the released top, the
# kit-update ECO's routed layout, and adds and removes no cell.

COMBINER_METAL_ECO := $(BUILD)/combiner_metal_eco
METAL_ECO_FLOW := flow/combiner/metal_eco.tcl flow/combiner/metal_eco_branches.tcl flow/combiner/metal_eco_final.tcl \
	flow/combiner/eco_setup.tcl flow/eco/metal_steps.tcl flow/eco/trim_wiring.py flow/eco/hold_wiring.py \
	flow/eco/splice_wiring.py $(ECO_FLOW)
PHASE_RESET_COMBINER_RTL = $(addprefix $(PHASE_RESET_SRC)/,$(COMBINER_RTL))

.PHONY: metal-eco synth-phase-reset

metal-eco: $(COMBINER_METAL_ECO)/combiner.gds
	$(BANNED_CHECK) $(COMBINER_METAL_ECO)/final.v

# Synthesis of the patched RTL, the reference of the ECO's equivalence
synth-phase-reset: $(PHASE_RESET)/synth.v
$(PHASE_RESET)/synth.sum: tools/synth.tcl $(PHASE_RESET)/src.done $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(PHASE_RESET)/synth.v: $(PHASE_RESET)/synth.sum
	$(call synthesize,combiner,$(PHASE_RESET),constraints/combiner/func.sdc,channel,$(PHASE_RESET_COMBINER_RTL))
	cat $(PHASE_RESET)/counts.txt

# Reconnect the flops and route the nets that gain pins on Metal2 to
# Metal4, join the branches of nets with upper metal in a scratch layout
# whose other wires are fixed, then check and time the joined layout
$(COMBINER_METAL_ECO)/final.sum: $(COMBINER_ECO)/final.odb $(COMBINER_ECO_VIEWS) $(KIT_UPDATE) $(METAL_ECO_FLOW) \
	$(COMBINER_FLOW) $(COMBINER_SDC) FORCE
	$(sum_inputs)
$(COMBINER_METAL_ECO)/final.odb: $(COMBINER_METAL_ECO)/final.sum
	$(call lay_out,flow/combiner/metal_eco.tcl,$(COMBINER_METAL_ECO)/eco.log)
	cd $(COMBINER_METAL_ECO) && python3 $(CURDIR)/flow/eco/trim_wiring.py connected.def tie_nets.txt trimmed.def \
		> trim.log && python3 $(CURDIR)/flow/eco/hold_wiring.py trimmed.def branches.txt \
		$(KIT)/lef/sg13g2_tech.lef scratch.def > hold.log
	$(call lay_out,flow/combiner/metal_eco_branches.tcl,$(COMBINER_METAL_ECO)/branches.log)
	cd $(COMBINER_METAL_ECO) && python3 $(CURDIR)/flow/eco/splice_wiring.py trimmed.def branches.def branches.txt \
		joined.def > splice.log
	$(call lay_out,flow/combiner/metal_eco_final.tcl,$(COMBINER_METAL_ECO)/final.log)
	grep -h "^took over\|^moved the\|^trimmed\|^joined\|^flow check base\|^flow check upper\|^rerouted\|^left\|^timed\|recovery at\|removal at\|reset at" \
		$(COMBINER_METAL_ECO)/eco.log $(COMBINER_METAL_ECO)/trim.log $(COMBINER_METAL_ECO)/splice.log \
		$(COMBINER_METAL_ECO)/final.log
$(COMBINER_METAL_ECO)/final.def $(COMBINER_METAL_ECO)/final.v $(COMBINER_METAL_ECO)/final.spef: $(COMBINER_METAL_ECO)/final.odb

$(COMBINER_METAL_ECO)/gds.sum: $(COMBINER_METAL_ECO)/final.def $(CHANNEL_ECO)/channel.lef $(CHANNEL_ECO)/channel.gds $(MERGE_INPUTS) FORCE
	$(merge_sum)
$(COMBINER_METAL_ECO)/combiner.gds: $(COMBINER_METAL_ECO)/gds.sum
	$(call merge_gds,$(COMBINER_METAL_ECO),$@,$(CHANNEL_ECO))

# The upper-layer check must stop a copy of the ECO that routes the nets
# with upper metal whole on Metal2 to Metal4 instead of joining branches
METAL_ECO_FAULT := $(BUILD)/faults/metal_eco_upper
.PHONY: metal-eco-fault
metal-eco-fault: $(COMBINER_ECO)/final.odb $(COMBINER_ECO_VIEWS) $(KIT_UPDATE)
	rm -rf $(METAL_ECO_FAULT)
	mkdir -p $(METAL_ECO_FAULT)/src
	cp -r flow $(METAL_ECO_FAULT)/src/
	patch -s -p1 -d $(METAL_ECO_FAULT)/src < tests/faults/metal_eco_upper_metal.patch
	@if ( $(call lay_out,$(METAL_ECO_FAULT)/src/flow/combiner/metal_eco.tcl,$(METAL_ECO_FAULT)/eco.log) ) > /dev/null; then \
		echo "the metal ECO passed with its upper metal rerouted, so the check misses it"; exit 1; fi
	@grep "^FLOW CHECK FAIL upper_layers" $(METAL_ECO_FAULT)/eco.log

# Masks that differ from the released top: every layer of both merged
# layouts, compared by an exclusive OR
.PHONY: masks-metal-eco
masks-metal-eco: $(COMBINER_ECO)/combiner.gds $(COMBINER_METAL_ECO)/combiner.gds scripts/compare_masks.py
	klayout -zz -r scripts/compare_masks.py -rd before=$(COMBINER_ECO)/combiner.gds \
		-rd after=$(COMBINER_METAL_ECO)/combiner.gds -rd map_file=$(KIT)/sg13g2.map | tee $(COMBINER_METAL_ECO)/masks.txt
	@grep -q "^masks changed: " $(COMBINER_METAL_ECO)/masks.txt

# Picture of the core reset tree after the ECO, on the band of the top level
# that holds it
.PHONY: image-metal-eco
image-metal-eco: doc/images/combiner_metal_eco_reset.png
doc/images/combiner_metal_eco_reset.png: $(COMBINER_METAL_ECO)/final.odb $(CHANNEL_ECO)/channel.lef flow/combiner/eco_image.tcl \
	flow/eco/metal_steps.tcl
	IMAGE_DEF=$(COMBINER_METAL_ECO)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=2400 IMAGE_AREA="0 1250 1800 1700" \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/combiner/eco_image.tcl > $(COMBINER_METAL_ECO)/image.log 2>&1 \
		|| { tail -5 $(COMBINER_METAL_ECO)/image.log; exit 1; }
	grep "^highlighted" $(COMBINER_METAL_ECO)/image.log
