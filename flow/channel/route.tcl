# Channel partition global route and repair on its wires

set corners {slow fast}
source flow/channel/setup.tcl
load_stage_with_tree cts
source $layer_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Leave Metal2 and Metal3 room for the cells' pins and the detailed router,
# which otherwise crowd them and slow the router down
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Remove the last report first, since a route without overflow writes none
file delete $build/route.congestion.rpt $build/route.overflow.txt
global_route -congestion_report_file $build/route.congestion.rpt -verbose
report_route_overflow first

# Repair setup and hold on the routed wires
estimate_parasitics -global_routing
report_stage route_before_repair
global_route -start_incremental
repair_timing -setup
repair_hold
detailed_placement
file delete $build/route.congestion.rpt
global_route -end_incremental
set ::route_overflow [report_route_overflow repaired]

# Protect long wires into gates with diodes while the global routes stand
repair_antennas sg13g2_antennanp -ratio_margin 30
check_cells
grade_step routed
close_stage route global_routing
