# Power revision, routing step

source flow/grade/routing.tcl
