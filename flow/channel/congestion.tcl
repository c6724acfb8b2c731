# Channel partition congestion before rip-up

set corners {slow fast}
source flow/channel/setup.tcl
load_stage_with_tree cts
source $layer_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Route once with the route stage's layer adjustments and stop before the
# rounds that remove overflow, so that the report shows where demand
# exceeds capacity rather than where the last rounds left it
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $build/congestion.rpt
