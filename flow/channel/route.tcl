# Channel partition global route and repair on its wires

set corners {slow fast}
source flow/channel/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Leave Metal2 and Metal3 room for the cells' pins and the detailed router,
# which otherwise crowd them and slow the router down
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $build/route.congestion.rpt -verbose

# Repair setup and hold on the routed wires
estimate_parasitics -global_routing
report_stage route_before_repair
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "name == A_CLK"]
global_route -start_incremental
repair_timing -setup
set_clock_uncertainty -hold 0.15 $sram_clocks
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clocks
detailed_placement
global_route -end_incremental

# Protect long wires into gates with diodes while the global routes stand
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_stage route
save_stage route
