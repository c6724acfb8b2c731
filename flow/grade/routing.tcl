# Speed grade, before the top's global route: keep the partitions' reset
# trunk on the top metals

if {$::level eq "combiner"} {
    set_net_routing -layers TopMetal1-TopMetal2 [get_nets reset_partitions_net]
}
