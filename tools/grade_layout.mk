# Layout checks of release 2.0, the 111 MHz speed grade
#
# Included at the end of the Makefile, after grade.mk, whose variables it
# uses. Every check runs a script of scripts/ in the layout tool on the
# grade's routed DEFs and writes its logs under build/checks/layout_111.

GRADE_LAYOUT := $(BUILD)/checks/layout_111
GRADE_LAYOUT_FAULTS := $(BUILD)/faults/layout_111

.PHONY: sram-registers-111 sram-registers-111-fault

# $(call grade_layout_check,SCRIPT,LOG): run a check script, keeping its exit code
grade_layout_check = FLOW_HOOKS=$(TOOL_HOOKS) laypnr -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# SRAM outputs into their registers at both levels
SRAM_REGISTERS_LINES := ^FAIL|^sram |^SRAM REGISTERS
sram_registers = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_PARTITION_LEF=$(CHANNEL_111)/channel.lef \
	$(call grade_layout_check,scripts/sram_registers.tcl,$(3))

sram-registers-111: $(CHANNEL_111)/final.def $(COMBINER_111)/final.def $(CHANNEL_111)/channel.lef scripts/sram_registers.tcl
	@mkdir -p $(GRADE_LAYOUT)
	@status=0; \
	for level in channel combiner; do \
		echo "SRAM output registers of $${level}_111"; \
		$(call sram_registers,$$level,$(BUILD)/$${level}_111/final.def,$(GRADE_LAYOUT)/sram_registers_$$level.log) || status=1; \
		grep -E "$(SRAM_REGISTERS_LINES)" $(GRADE_LAYOUT)/sram_registers_$$level.log || status=1; \
	done; exit $$status

# The check must fail on a copy of the partition's DEF with the register of
# u_sram0's A_DOUT[0] moved 600 um to the right, and name it the farthest
SRAM_REGISTER_MOVED := u_access.gen_bank[0].word[0]$$_DFF_P_
sram-registers-111-fault: $(CHANNEL_111)/final.def $(CHANNEL_111)/channel.lef scripts/sram_registers.tcl tests/faults/move_component.py
	@rm -rf $(GRADE_LAYOUT_FAULTS)/sram_registers
	@mkdir -p $(GRADE_LAYOUT_FAULTS)/sram_registers
	@python3 tests/faults/move_component.py $(CHANNEL_111)/final.def $(GRADE_LAYOUT_FAULTS)/sram_registers/final.def \
		'$(SRAM_REGISTER_MOVED)' 600 0
	@if $(call sram_registers,channel,$(GRADE_LAYOUT_FAULTS)/sram_registers/final.def,$(GRADE_LAYOUT_FAULTS)/sram_registers/check.log); then \
		echo "the SRAM register check passed the moved register"; exit 1; fi
	@grep -E "^SRAM REGISTERS FAIL: channel, .*largest [0-9.]+ um from u_sram0.u_macro/A_DOUT\[0\] to u_access.gen_bank" \
		$(GRADE_LAYOUT_FAULTS)/sram_registers/check.log || { echo "the SRAM register check did not name the moved register"; exit 1; }
