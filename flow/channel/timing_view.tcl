# Channel partition timing view at one corner

source flow/channel/setup.tcl
load_stage detail

# Write the view with estimated wires. The clock port's driving cell is
# given a zero drive first, because the model would otherwise count that
# cell into every arc.
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_drive 0 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name channel_$corner $build/channel_$corner.lib
puts "wrote $build/channel_$corner.lib"
