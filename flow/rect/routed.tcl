# Rectangular derivative, after the global route and its repairs

# Repair load and slew once more with 60% in hand, on the routes that the
# detailed router will follow. At sign-off two buffers that drive 1.1 and
# 1.4 mm of Metal5 between repeaters read 308 and 380 fF, over their
# limit of 300 fF, for 120 and 240 fF on the global routes.
global_route -start_incremental
estimate_parasitics -global_routing
set_dont_touch [partition_link_nets]
repair_design -slew_margin 60 -cap_margin 60
unset_dont_touch [partition_link_nets]
detailed_placement
global_route -end_incremental
set ::route_overflow [report_route_overflow margin]

source flow/grade/routed.tcl
