# Speed grade, after the global route and its repairs of either level: the
# detailed route must start without overflow

source flow/grade/steps.tcl

# Route every net again where the incremental route left overflow. At the
# top it was left in the band's lowest gcells, where the lower SRAMs' pins
# rise into the band beside their hold buffers.
if {$::route_overflow > 0} {
    file delete $build/route.congestion.rpt
    global_route -critical_nets_percentage 0 -congestion_report_file $build/route.congestion.rpt -verbose
    set ::route_overflow [report_route_overflow rerouted]
}
check_route_overflow
