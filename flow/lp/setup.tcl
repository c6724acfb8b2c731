# Power revision, in every stage of either level

source flow/grade/setup.tcl

# Repair hold with 0.1 ns more hold uncertainty at the SRAMs' clock pins
# only. The partitions' pins at the top got it too in the released flow, and
# with the estimate's own pessimism that padded each ADC input of channel 1
# by 0.42 ns more than sign-off's parasitics needed: 9 hold buffers a bit on
# buses that toggle every cycle.
proc repair_hold {{blocks {}}} {
    global sram
    set clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "name == A_CLK"]
    set_clock_uncertainty -hold 0.15 $clock_pins
    repair_timing -hold -hold_margin 0.05
    unset_clock_uncertainty -hold $clock_pins
}

# Let each leaf of the clock tree gather up to the fanout limit of eight
# registers within 120 um. Within the released 60 um, the partition's 1,337
# sinks took 356 leaf buffers, most of them driving three or four
# registers.
dict set tool_options clock_tree [concat [tool_options clock_tree] -sink_clustering_max_diameter 120]
