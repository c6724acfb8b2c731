# Trial metal-only edit of release 1.2 with a spare buffer

source flow/combiner/eco_setup.tcl
source flow/eco/metal_steps.tcl
source flow/eco/base_steps.tcl
set build build/combiner_base_eco
load_stage_with_tree final
set build build/spare_trial
file mkdir $build
source $kit/layer_rc.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
set block [ord::get_db_block]
set before_cells [snapshot_cells]

# Put the spare strong buffer beside partition 1 into its reset input, and
# its group's diode on the input
set spare [$block findInst spare_channel1_buf8_0]
set diode [$block findInst spare_channel1_diode_0]
set pin [[$block findInst u_channel1] findITerm rst_n]
set reset_net [$pin getNet]
set input [$spare findITerm A]
set tie_net [$input getNet]
global_route -start_incremental

# Release the two spares, which the base-layer ECO marked dont_touch
$spare setDoNotTouch 0
$diode setDoNotTouch 0
$input disconnect
$input connect $reset_net
[$diode findITerm A] connect $reset_net
set buffered [odb::dbNet_create $block spare_trial_reset]
$pin disconnect
$pin connect $buffered
[$spare findITerm X] connect $buffered
destroy_wires [list $reset_net $tie_net]
global_route -end_incremental
detailed_route -output_drc $build/final.drc.rpt -verbose 1
puts "moved u_channel1/rst_n behind [$spare getName] from [$reset_net getName], diode [$diode getName] on its input"

# Stop on any cell change, rule violation, open or antenna violation
if {[snapshot_cells] ne $before_cells} {
    flow_check_failed base_layers "cells were added, removed, resized or moved"
}
detailed_route -check_only -output_drc $build/final.drc.rpt
if {[file size $build/final.drc.rpt] > 0} {
    flow_check_failed routing "the edit breaks the rules, see $build/final.drc.rpt"
}
set faults [check_wiring -verbose]
if {$faults > 0} {
    flow_check_failed wiring "$faults opens, dead ends or rings after the edit"
}
check_antennas -verbose
puts "flow check base_layers: [dict size $before_cells] cells in their places and masters"
write_def $build/final.def

# Time the edit at the slow corner of both modes
extract_corners $build/final
file delete $build/final.summary.txt
use_mode constraints/combiner/shift.sdc
report_mode final shift
use_mode $sdc
report_mode final func
set valid_flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_unwrap.phase_valid*] 0]
set reset_tree [buffer_tree [tree_root [[[$block findInst $valid_flop] findITerm RESET_B] getNet]]]
set flops [lmap inst [$block getInsts] {expr {[string match {u_unwrap.phase_data\\\[*} [$inst getName]] ? $inst : [continue]}}]
report_reset final $flops [concat $reset_tree $buffered]
