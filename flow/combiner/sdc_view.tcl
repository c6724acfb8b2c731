# Top-level constraints of one mode, as the routed block is timed

source flow/combiner/setup.tcl
set mode $::env(VIEW_MODE)
read_db $build/final.odb

# Read the mode's constraints with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/combiner/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_sdc $build/combiner_$mode.sdc
puts "wrote $build/combiner_$mode.sdc"
