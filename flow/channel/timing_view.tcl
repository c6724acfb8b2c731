# Channel partition timing view at one corner

source flow/channel/setup.tcl
if {[info exists ::env(VIEW_BUILD)]} {
    set build $::env(VIEW_BUILD)
}
load_stage_with_tree final

# Read the extracted wires. A layout of the kit update is extracted again
# with this corner's own rules.
if {[info exists ::env(VIEW_RULES)]} {
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $build/final_$corner.spef
    read_spef $build/final_$corner.spef
} else {
    read_spef $build/final.spef
}

# Write the view. The clock port's driving cell is given a zero drive first,
# because the model would otherwise count that cell into every arc.
set_drive 0 [get_ports clk]
write_timing_model -library_name channel_$corner $build/channel_$corner.lib
puts "wrote $build/channel_$corner.lib"
