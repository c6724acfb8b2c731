# Speed grade, on the routed and extracted layout of either level: tie nets,
# spares, and at the top the core reset's arrival at the partitions and the
# offset of cfg_clk against core_clk

source flow/grade/steps.tcl
set block [ord::get_db_block]
check_ties_and_spares [expr {$::level eq "combiner" ? 28 * 15 : 16 * 15}]

if {$::level eq "combiner"} {
    # Report the reset at the flops and the partitions, and stop if a
    # partition's reset input misses its budget of 4.0 ns after the
    # synchronizer's clock
    set flops [lmap inst [$block getInsts] {
        expr {[string match {u_unwrap.phase_data\\\[*} [$inst getName]] ? $inst : [continue]}
    }]
    set root [tree_root [[[$block findInst reset_branch] findITerm A] getNet]]
    report_reset final $flops [buffer_tree $root]
    set budget 4.0
    set arrivals 0
    set channel [open $build/final.reset.rpt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^reset_input_(\S+)_ns (\S+)} $line -> pin arrival]} {
            incr arrivals
            if {$arrival > $budget} {
                flow_check_failed reset "$pin arrives $arrival ns after the synchronizer's clock, over $budget ns"
            }
        }
    }
    close $channel
    if {$arrivals != 4} {
        flow_check_failed reset "found the core reset at $arrivals partition inputs, expected 4"
    }
    puts "flow check reset: the core reset reaches the 4 partitions within $budget ns of the synchronizer's clock"

    # Report the offset of cfg_clk's registers against core_clk's on the
    # extracted wires
    set offsets [open $build/final.clock_offset.txt w]
    foreach corner $corners {
        set offset [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival cfg_clk $corner]}]
        puts $offsets [format "cfg_clk_early_%s_ns %.3f" $corner $offset]
        puts [format "cfg_clk registers %.3f ns before core_clk at the %s corner, extracted" $offset $corner]
    }
    close $offsets
}
