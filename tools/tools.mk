# Tool commands for the Makefile

TOOL_THREADS := 4

# Versions, written into every stage's input sum
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version

# $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Layout tool options for the flow's steps
TOOL_HOOKS := tools/layout_hooks.tcl

# The layout tool's log line for each timed command, with the command and
# its wall time in seconds, read by the run time rows of the release tables
LAYOUT_TIME_LINE := ^\[INFO LPN-0001\] (\S+): wall ([0-9.]+) s,

# $(call lay_out,SCRIPT,LOG)
lay_out = FLOW_HOOKS=$(TOOL_HOOKS) laypnr -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# $(call equivalence,LEVEL,OUT_DIR,NETLIST,SOURCES,STAGES)
equivalence = tools/eqcheck.sh tools/$(1).eqcheck.yaml $(2) $(3) $(5) $(4)
