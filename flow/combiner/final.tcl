# Top-level fill and detailed route

set corners {slow fast}
source flow/combiner/setup.tcl
load_stage_with_tree route
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

# Fill, route in detail and extract
finish_layout

# Report the clock arrival at the registers of both levels at each corner,
# the partitions' own trees taken from their timing views
foreach corner $corners {
    report_clock_latency -include_internal_latency -corner $corner > $build/final.latency_$corner.rpt
    report_clock_skew -include_internal_latency -corner $corner >> $build/final.latency_$corner.rpt
}
