# Top-level fill and detailed route

set corners {slow fast}
source flow/combiner/setup.tcl
load_stage_with_tree route
unset_case_analysis [get_ports scan_en]
source $layer_rc
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

# Run rows over the die outside the notch, then fill, route in detail and
# extract
set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
fill_core_with_rows $notch
finish_layout

# Report the clock arrival at the registers of both levels at each corner,
# the partitions' own trees taken from their timing views
foreach corner $corners {
    report_clock_latency -include_internal_latency -corner $corner > $build/final.latency_$corner.rpt
    report_clock_skew -include_internal_latency -corner $corner >> $build/final.latency_$corner.rpt
}
grade_step final
