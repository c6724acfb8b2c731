# Top-level clock tree and repair after it

set corners {slow fast}
source flow/combiner/setup.tcl
load_stage resize
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

# Build the tree with clusters of eight sinks at most, because the kit's
# fanout limit of 8 binds clock nets too. The partitions' clock pins are
# sinks whose insertion delay comes from their timing views, so the tree
# reaches them earlier than the top's own registers by that much.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}[tool_options clock_tree]
report_clock_skew
report_clock_latency

# Read the constraints again with the tree built
constrain_with_tree
estimate_parasitics -placement

# Time the scan shift paths beside the functional ones while hold is
# repaired: scan_en is held only in the sign-off modes, since the chains
# pass from partition to partition where the two levels' trees meet
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold at both corners. The links that the partitions
# drive stay out of the setup repair, as after placement.
repair_setup [partition_link_nets]
repair_hold [dict create $partition clk]
detailed_placement
check_cells
close_stage cts placement
