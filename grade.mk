# Release 2.0: the 111 MHz speed grade of both levels
#
# Included at the end of the Makefile, after eco.mk and phase_reset.mk,
# whose variables (the kit update, release 1.1's sources) it uses. The grade
# is a new implementation of both levels, from synthesis to GDS, by the
# rules of derivative.mk, with the grade's constraints and own steps. The
# released RTL stays as it is: the grade's changes are patches applied to a
# copy of release 1.1's sources.

GRADE := 111
GRADE_DIR := $(BUILD)/grade_$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/rtl/*.patch))
GRADE_CHANNEL_RTL = $(addprefix $(GRADE_SRC)/,$(CHANNEL_RTL))
GRADE_COMBINER_RTL = $(addprefix $(GRADE_SRC)/,$(COMBINER_RTL))
GRADE_STEPS := $(wildcard flow/grade/*.tcl) flow/rect/steps.tcl flow/rect/layer_rc.tcl flow/eco/steps.tcl flow/eco/metal_steps.tcl flow/eco/base_steps.tcl

include derivative.mk
$(eval $(call derivative_levels,111,$(GRADE),$(GRADE_DIR),constraints/channel_$(GRADE),constraints/combiner_$(GRADE),flow/grade))

.PHONY: grade grade-src

grade: $(CHANNEL_111)/channel.gds abstract-channel-111 $(COMBINER_111)/combiner.gds

# Copy release 1.1's sources, then apply the grade's RTL patches in name
# order. The testbench and model stay as they are. The marker holds the
# sums of the copied files, so that synthesis reruns when a patch changes
# them.
grade-src: $(GRADE_DIR)/src.done
$(GRADE_DIR)/src.sum: $(PHASE_RESET_INPUTS) $(GRADE_PATCHES) FORCE
	$(sum_inputs)
$(GRADE_DIR)/src.done: $(GRADE_DIR)/src.sum
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model $(GRADE_SRC)/
	patch -s -p1 -d $(GRADE_SRC) < eco/phase_reset.patch
	for file in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$file || exit 1; done
	cd $(GRADE_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@)

.PHONY: views-111
views-111: $(channel_111_FILES) $(combiner_111_FILES)
	@ls -l $^

