# Channel partition abstract and timing view

source flow/channel/setup.tcl
load_stage detail

# Block every layer that the partition uses over its whole outline, so that
# the top level sees only the pins and owns TopMetal2 alone above it
write_abstract_lef -bloat_occupied_layers $build/channel.lef
puts "wrote $build/channel.lef"

# Write the slow-corner view from the placed database with estimated wires.
# The clock port's driving cell is given a zero drive first, because the
# model would otherwise count that cell into every arc.
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_drive 0 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name channel_slow $build/channel_slow.lib
puts "wrote $build/channel_slow.lib"
