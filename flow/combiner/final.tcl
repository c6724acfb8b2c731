# Top-level fill and detailed route

set corners {slow fast}
source flow/combiner/setup.tcl
load_stage route
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

# Fill the rows before routing, with fill cells alone: the decap cells
# break the Metal1 spacing rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies

detailed_route -output_drc $build/final.drc.rpt -verbose 1
check_antennas -verbose
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage final
write_verilog $build/final.v

# Extract once and read the result into each corner: the rules hold one
# model, and extraction alone annotates the corners unevenly in a session
# that holds two
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
report_stage final

# Report the clock arrival at the registers of both levels at each corner,
# the partitions' own trees taken from their timing views
foreach corner $corners {
    report_clock_latency -include_internal_latency -corner $corner > $build/final.latency_$corner.rpt
    report_clock_skew -include_internal_latency -corner $corner >> $build/final.latency_$corner.rpt
}
