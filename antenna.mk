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

.PHONY: antenna-strict-base-eco antenna-strict-metal-eco antenna-strict-fault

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

# The check must fail on two inverters with long Metal2 wires on their
# inputs: one at a ratio of about 580 with a diode that only Metal3 joins,
# which it must name, and one at about 212 that stays a note. It must also
# fail on an empty report and on one that is cut short.
ANTENNA_FAULT := $(BUILD)/faults/antenna_strict
antenna-strict-fault: SHELL := /bin/bash
antenna-strict-fault: $(ANTENNA)/strict.drc tests/faults/antenna_long_wire.py scripts/antenna_strict.py
	rm -rf $(ANTENNA_FAULT)
	mkdir -p $(ANTENNA_FAULT)
	$(ANTENNA_PYTHON) tests/faults/antenna_long_wire.py $(KIT)/gds/sg13g2_stdcell.gds $(ANTENNA_FAULT)/fault.gds
	$(call antenna_run,$(ANTENNA_FAULT)/fault.gds,antenna_fault,$(ANTENNA_FAULT))
	@if ( $(call antenna_check,$(ANTENNA_FAULT)/fault.gds,antenna_fault,$(ANTENNA_FAULT)) ) > /dev/null; then \
		echo "the strict antenna check passed the long wires"; exit 1; fi
	@cat $(ANTENNA_FAULT)/check.txt
	@grep -q "^FAIL Ant.b_Metal2 to Ant.b_TopMetal2: net net_over at u_over/A, .* ratio 5[0-9][0-9]\.[0-9]" \
		$(ANTENNA_FAULT)/check.txt || { echo "the check did not name net_over above 220"; exit 1; }
	@grep -q "^NOTE Ant.b_Metal2 to Ant.b_TopMetal2: net net_note at u_note/A, .* ratio 21[0-9]\.[0-9]" \
		$(ANTENNA_FAULT)/check.txt || { echo "the check did not list net_note as a note"; exit 1; }
	@grep -q "^strict antenna check FAIL: 1 net above 220, 1 between 200 and 220, 0 other markers" \
		$(ANTENNA_FAULT)/check.txt || { echo "the check's summary is not the expected one"; exit 1; }
	: > $(ANTENNA_FAULT)/empty.lyrdb
	head -c 4000 $(ANTENNA_FAULT)/antenna.lyrdb > $(ANTENNA_FAULT)/cut.lyrdb
	@for report in empty cut; do \
		if $(ANTENNA_PYTHON) scripts/antenna_strict.py --report $(ANTENNA_FAULT)/$$report.lyrdb --gds $(ANTENNA_FAULT)/fault.gds \
			--top antenna_fault --time-log $(ANTENNA_FAULT)/time.log > $(ANTENNA_FAULT)/$$report.txt; then \
			echo "the check passed the $$report report"; exit 1; fi; \
		tail -1 $(ANTENNA_FAULT)/$$report.txt; \
	done
	@echo "strict antenna fault: the check failed on the long wire, and on the empty and cut reports"

# $(call antenna_levels,NAME,SUFFIX,DESCRIPTION): the strict antenna check
# of the merged partition and top of a new implementation of the L block,
# the levels CHANNEL_NAME and COMBINER_NAME of derivative.mk, and its fault
define antenna_levels
ANTENNA_$(1)_CHANNEL := $$(ANTENNA)/channel_$(2)
ANTENNA_$(1)_COMBINER := $$(ANTENNA)/combiner_$(2)
ANTENNA_$(1)_CHANNEL_LAYOUT := $$(BUILD)/channel_$(2)
ANTENNA_$(1)_COMBINER_LAYOUT := $$(BUILD)/combiner_$(2)

.PHONY: antenna-strict-$(2) antenna-strict-channel-$(2) antenna-strict-combiner-$(2) antenna-strict-$(2)-fault

antenna-strict-$(2): antenna-strict-channel-$(2) antenna-strict-combiner-$(2)

$$(ANTENNA_$(1)_CHANNEL)/antenna.sum: $$(ANTENNA_$(1)_CHANNEL_LAYOUT)/channel.gds $$(ANTENNA)/strict.drc FORCE
	$$(antenna_sum)
$$(ANTENNA_$(1)_CHANNEL)/antenna.lyrdb: $$(ANTENNA_$(1)_CHANNEL)/antenna.sum
	$$(call antenna_run,$$(ANTENNA_$(1)_CHANNEL_LAYOUT)/channel.gds,channel,$$(ANTENNA_$(1)_CHANNEL))

antenna-strict-channel-$(2): SHELL := /bin/bash
antenna-strict-channel-$(2): $$(ANTENNA_$(1)_CHANNEL)/antenna.lyrdb scripts/antenna_strict.py
	@$$(call antenna_check,$$(ANTENNA_$(1)_CHANNEL_LAYOUT)/channel.gds,channel,$$(ANTENNA_$(1)_CHANNEL))

$$(ANTENNA_$(1)_COMBINER)/antenna.sum: $$(ANTENNA_$(1)_COMBINER_LAYOUT)/combiner.gds $$(ANTENNA)/strict.drc FORCE
	$$(antenna_sum)
$$(ANTENNA_$(1)_COMBINER)/antenna.lyrdb: $$(ANTENNA_$(1)_COMBINER)/antenna.sum
	$$(call antenna_run,$$(ANTENNA_$(1)_COMBINER_LAYOUT)/combiner.gds,combiner,$$(ANTENNA_$(1)_COMBINER))

antenna-strict-combiner-$(2): SHELL := /bin/bash
antenna-strict-combiner-$(2): $$(ANTENNA_$(1)_COMBINER)/antenna.lyrdb scripts/antenna_strict.py
	@$$(call antenna_check,$$(ANTENNA_$(1)_COMBINER_LAYOUT)/combiner.gds,combiner,$$(ANTENNA_$(1)_COMBINER),$$(ANTENNA_$(1)_COMBINER_LAYOUT)/final.def)

# The reading of the reports must fail on the partition's report cut short
# and on the top's report read against the partition's layout, beside the
# deck's own fault on planted long wires
ANTENNA_$(1)_FAULT := $$(BUILD)/faults/antenna_strict_$(2)
antenna-strict-$(2)-fault: antenna-strict-fault $$(ANTENNA_$(1)_CHANNEL)/antenna.lyrdb $$(ANTENNA_$(1)_COMBINER)/antenna.lyrdb \
	scripts/antenna_strict.py
	rm -rf $$(ANTENNA_$(1)_FAULT)
	mkdir -p $$(ANTENNA_$(1)_FAULT)
	head -c $$$$(( $$$$(stat -c %s $$(ANTENNA_$(1)_CHANNEL)/antenna.lyrdb) / 2 )) $$(ANTENNA_$(1)_CHANNEL)/antenna.lyrdb > $$(ANTENNA_$(1)_FAULT)/cut.lyrdb
	@if $$(ANTENNA_PYTHON) scripts/antenna_strict.py --report $$(ANTENNA_$(1)_FAULT)/cut.lyrdb --gds $$(ANTENNA_$(1)_CHANNEL_LAYOUT)/channel.gds \
		--top channel --time-log $$(ANTENNA_$(1)_CHANNEL)/time.log > $$(ANTENNA_$(1)_FAULT)/cut.txt; then \
		echo "the check passed the partition's report cut short"; exit 1; fi
	@tail -1 $$(ANTENNA_$(1)_FAULT)/cut.txt
	@if $$(ANTENNA_PYTHON) scripts/antenna_strict.py --report $$(ANTENNA_$(1)_COMBINER)/antenna.lyrdb --gds $$(ANTENNA_$(1)_CHANNEL_LAYOUT)/channel.gds \
		--top channel --time-log $$(ANTENNA_$(1)_COMBINER)/time.log > $$(ANTENNA_$(1)_FAULT)/swapped.txt; then \
		echo "the check passed the top's report against the partition"; exit 1; fi
	@tail -1 $$(ANTENNA_$(1)_FAULT)/swapped.txt
	@echo "strict antenna fault of $(3): the check failed on the cut and the swapped report"
endef

# Release 2.0, the 111 MHz speed grade: the merged top and the partition
$(eval $(call antenna_levels,111,111,the grade))

# Release 4.0, the power revision: the merged top and the partition
$(eval $(call antenna_levels,LP,lp,the power revision))

# Release 3.0, the rectangular top, merged with release 1.2's partition
ANTENNA_RECT := $(ANTENNA)/combiner_rect
ANTENNA_RECT_LAYOUT := $(BUILD)/combiner_rect

.PHONY: antenna-strict-combiner-rect antenna-strict-combiner-rect-fault

$(ANTENNA_RECT)/antenna.sum: $(ANTENNA_RECT_LAYOUT)/combiner.gds $(ANTENNA)/strict.drc FORCE
	$(antenna_sum)
$(ANTENNA_RECT)/antenna.lyrdb: $(ANTENNA_RECT)/antenna.sum
	$(call antenna_run,$(ANTENNA_RECT_LAYOUT)/combiner.gds,combiner,$(ANTENNA_RECT))

antenna-strict-combiner-rect: SHELL := /bin/bash
antenna-strict-combiner-rect: $(ANTENNA_RECT)/antenna.lyrdb scripts/antenna_strict.py
	@$(call antenna_check,$(ANTENNA_RECT_LAYOUT)/combiner.gds,combiner,$(ANTENNA_RECT),$(ANTENNA_RECT_LAYOUT)/final.def)

# The reading of the top's report must fail when the report is cut short
# and when it is read against the partition's layout, beside the deck's own
# fault on planted long wires
ANTENNA_RECT_FAULT := $(BUILD)/faults/antenna_strict_rect
antenna-strict-combiner-rect-fault: antenna-strict-fault $(ANTENNA_RECT)/antenna.lyrdb scripts/antenna_strict.py
	rm -rf $(ANTENNA_RECT_FAULT)
	mkdir -p $(ANTENNA_RECT_FAULT)
	head -c $$(( $$(stat -c %s $(ANTENNA_RECT)/antenna.lyrdb) / 2 )) $(ANTENNA_RECT)/antenna.lyrdb > $(ANTENNA_RECT_FAULT)/cut.lyrdb
	@if $(ANTENNA_PYTHON) scripts/antenna_strict.py --report $(ANTENNA_RECT_FAULT)/cut.lyrdb --gds $(ANTENNA_RECT_LAYOUT)/combiner.gds \
		--top combiner --time-log $(ANTENNA_RECT)/time.log --def $(ANTENNA_RECT_LAYOUT)/final.def > $(ANTENNA_RECT_FAULT)/cut.txt; then \
		echo "the check passed the top's report cut short"; exit 1; fi
	@tail -1 $(ANTENNA_RECT_FAULT)/cut.txt
	@if $(ANTENNA_PYTHON) scripts/antenna_strict.py --report $(ANTENNA_RECT)/antenna.lyrdb --gds $(CHANNEL_ECO)/channel.gds \
		--top channel --time-log $(ANTENNA_RECT)/time.log > $(ANTENNA_RECT_FAULT)/swapped.txt; then \
		echo "the check passed the top's report against the partition"; exit 1; fi
	@tail -1 $(ANTENNA_RECT_FAULT)/swapped.txt
	@echo "strict antenna fault of the rectangle: the check failed on the cut and the swapped report"
