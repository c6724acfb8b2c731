# Top-level clock tree and repair after it

set corners {slow fast}
source flow/combiner/setup.tcl
load_stage resize
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

# Build the tree with clusters of eight sinks at most, because the kit's
# fanout limit of 8 binds clock nets too. The partitions' clock pins are
# sinks whose insertion delay comes from their timing views, so the tree
# reaches them earlier than the top's own registers by that much.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}[tool_options clock_tree]
report_clock_skew
report_clock_latency

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Time the scan shift paths beside the functional ones while hold is
# repaired: scan_en is held only in the sign-off modes, since the chains
# pass from partition to partition where the two levels' trees meet
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold at both corners. The SRAM inputs get 0.1 ns more
# hold uncertainty while hold is repaired, because their hold time of about
# 1 ns at the slow corner moves most with the wires still to come. The nets
# that the partitions drive stay out of the setup repair, as after
# placement.
set partition_outputs [partition_output_nets]
set_dont_touch $partition_outputs
repair_design
repair_timing -setup
unset_dont_touch $partition_outputs
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.15 $sram_clocks
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clocks
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage cts
save_stage cts
