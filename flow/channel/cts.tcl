# Channel partition clock tree and repair after it

set corners {slow fast}
source flow/channel/setup.tcl
load_stage detail
source $layer_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Build the tree with clusters of eight sinks at most, because the kit's
# fanout limit of 8 binds clock nets too
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    {*}[tool_options clock_tree]
report_clock_skew

# Read the constraints again with the tree built
constrain_with_tree
estimate_parasitics -placement
grade_step clocked

# Repair setup, then hold at both corners
repair_setup
repair_hold
detailed_placement
check_cells
close_stage cts placement
