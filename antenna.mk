# Strict antenna check of the merged top level
#
# Included at the end of the Makefile. The kit's antenna deck counts a diode
# on every layer of a net once any metal joins it, so it passes long wires
# into a partition whose diode only a higher metal reaches. The strict copy,
# made from the kit's deck at run time, counts a diode from the layer that
# joins it onward and never applies the rule with a diode.

ANTENNA := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_PYTHON := $(or $(PYTHON_EXE),python3)
ANTENNA_THREADS := 4

.PHONY: antenna-strict-base-eco antenna-strict-metal-eco

# Write the strict deck, and stop if the kit's deck no longer takes every edit
$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc antenna.mk FORCE
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new \
		&& grep -q "area(d) > 0.16 ? 0 : area(#{var})" $@.new && grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.new \
		|| { echo "the kit's antenna deck did not take the strict edits"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Redo a run only when its layout, its deck or the reader changes
define antenna_sum
	@mkdir -p $(@D)
	@{ klayout -v; sha256sum $(filter-out FORCE,$^); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call antenna_run,GDS,TOP,FOLDER): run the strict deck in batch, with
# its wall time and peak memory in time.log
define antenna_run
	rm -f $(3)/antenna.lyrdb $(3)/time.log
	/usr/bin/time -v -o $(3)/time.log klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
		-rd report=$(abspath $(3))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(3)/run.log 2>&1 \
		|| { tail -5 $(3)/run.log; exit 1; }
endef

# $(call antenna_check,GDS,TOP,FOLDER,DEF)
antenna_check = $(ANTENNA_PYTHON) scripts/antenna_strict.py --report $(3)/antenna.lyrdb --gds $(1) --top $(2) \
	--time-log $(3)/time.log $(if $(4),--def $(4)) | tee $(3)/check.txt; exit $${PIPESTATUS[0]}

# Release 1.2 base-layer ECO of the top
ANTENNA_BASE_ECO := $(ANTENNA)/combiner_base_eco
ANTENNA_BASE_ECO_LAYOUT := $(BUILD)/combiner_base_eco

$(ANTENNA_BASE_ECO)/antenna.sum: $(ANTENNA_BASE_ECO_LAYOUT)/combiner.gds $(ANTENNA)/strict.drc FORCE
	$(antenna_sum)
$(ANTENNA_BASE_ECO)/antenna.lyrdb: $(ANTENNA_BASE_ECO)/antenna.sum
	$(call antenna_run,$(ANTENNA_BASE_ECO_LAYOUT)/combiner.gds,combiner,$(ANTENNA_BASE_ECO))

antenna-strict-base-eco: SHELL := /bin/bash
antenna-strict-base-eco: $(ANTENNA_BASE_ECO)/antenna.lyrdb scripts/antenna_strict.py
	@$(call antenna_check,$(ANTENNA_BASE_ECO_LAYOUT)/combiner.gds,combiner,$(ANTENNA_BASE_ECO),$(ANTENNA_BASE_ECO_LAYOUT)/final.def)

# Release 1.1 metal-only ECO of the top, for the record
ANTENNA_METAL_ECO := $(ANTENNA)/combiner_metal_eco
ANTENNA_METAL_ECO_LAYOUT := $(BUILD)/combiner_metal_eco

$(ANTENNA_METAL_ECO)/antenna.sum: $(ANTENNA_METAL_ECO_LAYOUT)/combiner.gds $(ANTENNA)/strict.drc FORCE
	$(antenna_sum)
$(ANTENNA_METAL_ECO)/antenna.lyrdb: $(ANTENNA_METAL_ECO)/antenna.sum
	$(call antenna_run,$(ANTENNA_METAL_ECO_LAYOUT)/combiner.gds,combiner,$(ANTENNA_METAL_ECO))

antenna-strict-metal-eco: SHELL := /bin/bash
antenna-strict-metal-eco: $(ANTENNA_METAL_ECO)/antenna.lyrdb scripts/antenna_strict.py
	@$(call antenna_check,$(ANTENNA_METAL_ECO_LAYOUT)/combiner.gds,combiner,$(ANTENNA_METAL_ECO),$(ANTENNA_METAL_ECO_LAYOUT)/final.def)
