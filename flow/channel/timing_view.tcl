# Channel partition timing view at one corner

source flow/channel/setup.tcl
load_stage_with_tree final

# Write the view from the extracted wires. The clock port's driving cell is
# given a zero drive first, because the model would otherwise count that
# cell into every arc.
read_spef $build/final.spef
set_drive 0 [get_ports clk]
write_timing_model -library_name channel_$corner $build/channel_$corner.lib
puts "wrote $build/channel_$corner.lib"
