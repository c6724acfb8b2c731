# Power revision, after global placement of either level

source flow/grade/placed.tcl

# Move the partition's SRAM data gates towards their registers. The top's
# write data register loads only with a valid word, and its gates moved the
# same way took 0.2 mW more at the top, in the buffers of the four longer
# wires.
if {$::level eq "channel"} {
    source flow/lp/steps.tcl
    place_sram_data_gates
}
