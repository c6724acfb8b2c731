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

source flow/grade/routed.tcl
