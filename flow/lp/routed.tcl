# Power revision, after the global route and its repairs of either level

source flow/grade/steps.tcl

# Size down the cells whose paths have slack to spare, keeping 0.3 ns of
# setup slack in hand for the extraction
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -recover_power 100 -setup_margin 0.3
detailed_placement
global_route -end_incremental
set ::route_overflow [report_route_overflow recovered]

# Route every net again where the repairs left overflow, because the
# incremental route moves only the nets that changed. At the top, one gcell
# edge in the channel between partitions 1 and 2 kept one track too many.
if {$::route_overflow > 0} {
    file delete $build/route.congestion.rpt
    global_route -congestion_report_file $build/route.congestion.rpt
    set ::route_overflow [report_route_overflow rerouted]
}

source flow/grade/routed.tcl
