# Release 1.1 sources
#
# Included at the end of the Makefile, whose sum_inputs it uses. The
# release 1.0 RTL and testbench stay frozen, and the change is applied to a
# copy of them in build/phase_reset/src/, which eco/design.json names.

PHASE_RESET := $(BUILD)/phase_reset
PHASE_RESET_SRC := $(PHASE_RESET)/src
PHASE_RESET_PATCHES := eco/phase_reset.patch eco/phase_reset_tb.patch
PHASE_RESET_INPUTS := $(sort $(wildcard rtl/*/*.sv tb/* model/*)) scripts/xcheck_tb.sv $(PHASE_RESET_PATCHES)
PHASE_RESET_RTL = $(addprefix $(PHASE_RESET_SRC)/,$(BENCH_RTL))

.PHONY: phase-reset-src

phase-reset-src: $(PHASE_RESET)/src.done

# Copy the sources and apply the RTL patch, then the testbench patch. The
# marker holds the sums of the copied files, so that synthesis reruns when a
# patch changes them.
$(PHASE_RESET)/src.sum: $(PHASE_RESET_INPUTS) FORCE
	$(sum_inputs)
$(PHASE_RESET)/src.done: $(PHASE_RESET)/src.sum
	rm -rf $(PHASE_RESET_SRC)
	mkdir -p $(PHASE_RESET_SRC)/scripts
	cp -r rtl tb model $(PHASE_RESET_SRC)/
	cp scripts/xcheck_tb.sv $(PHASE_RESET_SRC)/scripts/
	patch -s -p1 -d $(PHASE_RESET_SRC) < eco/phase_reset.patch
	patch -s -p1 -d $(PHASE_RESET_SRC) < eco/phase_reset_tb.patch
	cd $(PHASE_RESET_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@)
