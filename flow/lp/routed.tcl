# Power revision, after the global route and its repairs of either level

source flow/grade/steps.tcl

# Size down the partition's cells whose paths have slack to spare, keeping
# 0.3 ns of setup slack for the extraction. At the top the same step took
# out 370 buffers and put in 237 elsewhere, and the global route then
# overflowed by 39 tracks.
if {$::level eq "channel"} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_timing -recover_power 100 -setup_margin 0.3
    detailed_placement
    global_route -end_incremental
    set ::route_overflow [report_route_overflow recovered]
}

# Hold the partitions' configuration and ready inputs to 3.7 ns after the
# core_clk reference, 0.3 ns inside their budget of 4.0 ns. Their paths end
# at the partitions' views with nanoseconds to spare, so no repair looked
# at them, and the configuration registers, beside the AXI4-Lite pins,
# reached partitions 2 and 3 4.24 and 4.29 ns after the reference on
# sign-off's parasitics.
if {$::level eq "combiner"} {
    set reference [lindex [at_mean_arrival core_clk] end]
    set budget_pins [get_pins {u_channel*/cfg_* u_channel*/link_ready}]
    set_max_delay [expr {[get_property $reference arrival_max_rise] + 3.7}] -to $budget_pins
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_timing -setup
    detailed_placement
    global_route -end_incremental
    set ::route_overflow [report_route_overflow budgets]
    unset_path_exceptions -to $budget_pins
}

source flow/grade/routed.tcl
