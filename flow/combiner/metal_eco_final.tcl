# Top-level metal ECO: the joined layout, checked and timed

source flow/combiner/eco_setup.tcl
source flow/eco/metal_steps.tcl
set build build/combiner_metal_eco
read_def $build/joined.def
constrain_with_tree
source $kit/layer_rc.tcl
set block [ord::get_db_block]
set upper_layers {Metal5 TopMetal1 TopMetal2}
set all_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Read what the first stage noted of the released layout
foreach name {released_cells released_upper released_wires} {
    set channel [open $build/$name.tcl]
    set $name [read -nonewline $channel]
    close $channel
}

# Stop on any change to a cell, or to the layers above Metal4
set moved 0
dict for {name cell} $released_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $cell 0] || [$inst getLocation] ne [lindex $cell 1]} {
        incr moved
    }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $released_cells]} {
    flow_check_failed base_layers "$moved cells changed, [llength [$block getInsts]] cells against [dict size $released_cells]"
}
set final_upper [layer_shapes $upper_layers]
set upper_changed [changed_shapes $released_upper $final_upper]
write_shape_changes $build/upper_changes.txt $released_upper $final_upper $upper_changed
if {[llength $upper_changed] > 0} {
    flow_check_failed upper_layers "[llength $upper_changed] nets changed above Metal4: [lrange $upper_changed 0 9]"
}
puts "flow check base_layers: [dict size $released_cells] cells in their released places and masters"
puts "flow check upper_layers: no wire or via above Metal4 changed"
set rerouted [rerouted_nets $released_wires [layer_shapes $all_layers]]
puts "rerouted [llength $rerouted] nets"

# Stop on any rule violation, open or dead end of the joined wiring
detailed_route -check_only -output_drc $build/final.drc.rpt
if {[file size $build/final.drc.rpt] > 0} {
    flow_check_failed routing "the joined wiring breaks the rules, see $build/final.drc.rpt"
}
set faults [check_wiring -verbose]
if {$faults > 0} {
    flow_check_failed wiring "$faults opens, dead ends or rings in the joined wiring"
}
check_antennas -verbose
check_placement -verbose
check_supplies

# Count the tie-high buffers left without load
set unloaded {}
foreach inst [$block getInsts] {
    if {[is_buffer $inst] && [net_fanout [[$inst findITerm X] getNet]] == 0} {
        lappend unloaded [$inst getName]
    }
}
puts "left [llength $unloaded] buffers without load: $unloaded"
save_stage final
write_verilog $build/final.v

# Extract with the nominal rules for the hand-off, then time every corner
# with its own rules in both modes
extract_parasitics -ext_model_file $kit/rcx.nom.rules
write_spef $build/final.spef
extract_corners $build/final
file delete $build/final.summary.txt
use_mode constraints/combiner/shift.sdc
report_mode final shift
use_mode $sdc
report_mode final func

# Report the reset's timing at the flops and on the tree, which now holds
# the tie-high buffers taken over
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match {u_unwrap.phase_data\\\[*} [$inst getName]] ? $inst : [continue]}
}]]
set valid_flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_unwrap.phase_valid*] 0]
set reset_tree [buffer_tree [tree_root [[[$block findInst $valid_flop] findITerm RESET_B] getNet]]]
report_reset final $flops $reset_tree
report_stage final_func
