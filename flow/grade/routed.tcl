# Speed grade, after the global route and its repairs of either level: the
# top's load and slew are repaired once more, the partitions' links
# included, and the detailed route must start without overflow

source flow/grade/steps.tcl

# A link from channel 3 that the flow's repairs left to the partition's
# line driver ran 4.2 mm to its load and read a slew of 2.69 ns at sign-off,
# over its limit of 2.51 ns. With 60% in hand, as the rectangle repairs,
# about 280 more buffers overflowed the band.
if {$::level eq "combiner" && [env_or FLOW_FLOORPLAN ""] eq ""} {
    repair_routed_load {} 20
}
check_route_overflow
