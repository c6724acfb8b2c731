# Channel partition abstract

source flow/channel/setup.tcl
if {[info exists ::env(VIEW_BUILD)]} {
    set build $::env(VIEW_BUILD)
}
load_stage final

# Block every layer that the partition uses over its whole outline, so that
# the top level sees only the pins and owns TopMetal2 alone above it
write_abstract_lef -bloat_occupied_layers $build/channel.lef
puts "wrote $build/channel.lef"
