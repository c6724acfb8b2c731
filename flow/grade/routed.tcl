# Speed grade, after the global route and its repairs of either level: the
# detailed route must start without overflow

source flow/grade/steps.tcl
check_route_overflow
