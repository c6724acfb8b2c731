# Top-level clock tree and repair after it

set corners {slow fast}
source flow/combiner/setup.tcl
load_stage resize
source $layer_rc
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

# Build the tree with clusters of eight sinks at most, because the kit's
# fanout limit of 8 binds clock nets too. The partitions' clock pins are
# sinks whose insertion delay comes from their timing views, so the tree
# reaches them earlier than the top's own registers by that much.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}[tool_options clock_tree]
report_clock_skew
report_clock_latency

# Let the estimates foretell extraction where the layout tool can, for the
# delay chain below and the repairs after it
if {[info commands forecast_extraction] ne ""} {
    forecast_extraction [extraction_rules slow]
}

# Read the constraints again with the tree built
constrain_with_tree
estimate_parasitics -placement
grade_step clocked

# Delay cfg_clk at its root until its registers' mean arrival at the slow
# corner meets that of the core_clk registers. The core_clk tree is balanced
# to the partitions' own insertion delay and cfg_clk's tree is not, so
# without the chain every path between the two clocks loses the difference,
# setup one way and hold the other. Each buffer goes between the port and
# the one before, and is placed before the next measurement, because the
# chain's wires count. A grade may aim past zero (::cfg_clk_target_offset)
# for what the routes add to core_clk's tree.
set delay_cell sg13g2_buf_2
set offset [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
puts [format "cfg_clk registers %.3f ns before core_clk at the slow corner" $offset]
set target [expr {[info exists ::cfg_clk_target_offset] ? $::cfg_clk_target_offset : 0.0}]
set step 0.0
set delay_buffers {}
while {$offset - $target > $step / 2} {
    if {[llength $delay_buffers] >= 40} {
        flow_check_failed clocks [format "cfg_clk still %.3f ns early after 40 delay buffers" $offset]
    }
    set root [get_nets -of_objects [get_ports cfg_clk]]
    set buffer [insert_buffer -net [get_name $root] -buffer_cell $delay_cell \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
    lappend delay_buffers [get_name $buffer]
    detailed_placement
    estimate_parasitics -placement
    set next [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
    set step [expr {$offset - $next}]
    if {$step <= 0} {
        flow_check_failed clocks "a delay buffer at the root of cfg_clk did not delay it"
    }
    set offset $next
}
puts [format "inserted %d delay buffers at the root of cfg_clk, %.3f ns left at the slow corner" \
    [llength $delay_buffers] $offset]
puts [format "cfg_clk registers %.3f ns before core_clk at the fast corner" \
    [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival cfg_clk fast]}]]

# Keep the chain out of the repairs
set_dont_touch [get_cells $delay_buffers]

# Take the port budgets from the registers' new mean arrival
constrain_with_tree
estimate_parasitics -placement

# Time the scan shift paths beside the functional ones while hold is
# repaired: scan_en is held only in the sign-off modes, since the chains
# pass from partition to partition where the two levels' trees meet
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold at both corners. The links that the partitions
# drive stay out of the setup repair, as after placement.
repair_setup [partition_link_nets]
repair_hold [dict create $partition clk]
detailed_placement
check_cells
close_stage cts placement
