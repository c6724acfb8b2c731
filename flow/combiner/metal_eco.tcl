# Top-level metal ECO: phase_data cleared by the core reset

source flow/combiner/eco_setup.tcl
source flow/eco/metal_steps.tcl
set build build/combiner_eco
load_stage_with_tree final
set build build/combiner_metal_eco
file mkdir $build
source $kit/layer_rc.tcl

# Fanout limit of the kit's cells, which sign-off holds every net to, and
# the estimates of a reset pin's load and of a wire's load per micron, in pF
set fanout_limit 8
set pin_load 0.0048
set wire_load 0.0002
set load_share 0.75

set upper_layers {Metal5 TopMetal1 TopMetal2}
set all_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set block [ord::get_db_block]

# Find the output register's flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match {u_unwrap.phase_data\\\[*} [$inst getName]]} {
        lappend flops $inst
    }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
if {[llength $flops] != 48 || [lsort -unique [lmap flop $flops {[$flop getMaster] getName}]] ne "sg13g2_sdfrbpq_1"} {
    flow_check_failed reset "found [llength $flops] phase_data flops, expected 48 of sg13g2_sdfrbpq_1"
}
set flop_pins [lmap flop $flops {$flop findITerm RESET_B}]

# Find the core reset tree from phase_valid's reset, up to the synchronizer's
# bypass mux
set valid_flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_unwrap.phase_valid*] 0]
set reset_root [tree_root [[[$block findInst $valid_flop] findITerm RESET_B] getNet]]
set root_driver [[net_driver $reset_root] getInst]
set bypass_inputs [lmap iterm [$root_driver getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[tree_root [$iterm getNet]] getName] : [continue]}
}]
if {"rst_n" ni $bypass_inputs} {
    flow_check_failed reset "[$root_driver getName] drives the tree of phase_valid's reset but has no rst_n input"
}
set reset_tree [buffer_tree $reset_root]
puts "core reset tree: [llength $reset_tree] nets below [$root_driver getName] ([[$root_driver getMaster] getName])"

# Time the released layout
extract_corners $build/released
file delete $build/released.summary.txt
use_mode constraints/combiner/shift.sdc
report_mode released shift
use_mode $sdc
report_mode released func
report_reset released $flops $reset_tree

# Note the released cells and wires
set released_cells [snapshot_cells]
set released_upper [layer_shapes $upper_layers]
set released_wires [layer_shapes $all_layers]

# Take over each tie-high buffer whose every load is a phase_data flop, and
# hang its input on the nearest core reset net. Its output net joins the
# tree with its wiring unchanged.
global_route -start_incremental
set taken_over {}
foreach net [lsort -unique [lmap pin $flop_pins {$pin getNet}]] {
    set loads [net_loads $net]
    set driver [[net_driver $net] getInst]
    if {[is_buffer $driver] && [llength $loads] > 0 && [llength [lsearch -all -inline -not -regexp \
        [lmap load $loads {$load getName}] {^u_unwrap\.phase_data\\\[}]] == 0} {
        lappend taken_over $driver
    }
}
set tie_nets [lsort -unique [concat [lmap pin $flop_pins {[$pin getNet] getName}] \
    [lmap buffer $taken_over {[[$buffer findITerm A] getNet] getName}]]]
set reset_nets [concat [lrange $reset_tree 1 end] [lmap buffer $taken_over {[$buffer findITerm X] getNet}]]

# Give each net a load budget of three quarters of its driver's limit at the
# slow corner, less its present load
set slow_cells $platform/lib/[lindex [dict get $corner_libs slow] 0].lib
set budgets [dict create]
foreach net $reset_nets {
    set master [[[net_driver $net] getInst] getMaster]
    set limit [output_load_limit $slow_cells [$master getName]]
    dict set budgets $net [expr {$load_share * $limit - [get_property [get_nets [$net getName]] capacitance]}]
}

# Hang the taken-over buffers on the tree, then connect the other flops
set plan [connect_nearest [lmap buffer $taken_over {$buffer findITerm A}] [lrange $reset_tree 1 end] \
    $fanout_limit budgets]
set loose_pins [lmap pin $flop_pins {
    expr {[[[net_driver [$pin getNet]] getInst] getName] in [lmap buffer $taken_over {$buffer getName}] ? [continue] : $pin}
}]
lappend plan {*}[connect_nearest $loose_pins $reset_nets $fanout_limit budgets]
set report [open $build/reset_plan.txt w]
puts $report "pin net driver fanout distance_um load_pf"
foreach entry $plan {
    lassign $entry pin net distance load
    set driver [[net_driver $net] getInst]
    puts $report [format "%s %s %s %d %.1f %.4f" [$pin getName] [$net getName] [[$driver getMaster] getName] \
        [net_fanout $net] $distance $load]
}
close $report
puts "took over [llength $taken_over] tie-high buffers and connected [llength $plan] pins to [llength \
    [lsort -unique [lmap entry $plan {lindex $entry 1}]]] core reset nets"

# Move the new pins of each net that has wiring above Metal4 onto a branch
# net of their own, since the router reroutes a whole net that is held to
# Metal2 to Metal4 and adds upper metal to one that is not. The branch is
# routed here and joined to its net's old wiring in a scratch layout in
# which every other wire is fixed.
set branch_nets [dict create]
foreach entry $plan {
    lassign $entry pin net
    if {[dict exists $released_upper [$net getName]]} {
        set name [$net getName]_branch
        if {![dict exists $branch_nets $name]} {
            dict set branch_nets $name [odb::dbNet_create $block $name]
        }
        $pin disconnect
        $pin connect [dict get $branch_nets $name]
    }
}
set branches [open $build/branches.txt w]
dict for {name net} $branch_nets {
    puts $branches "[string range $name 0 end-7] $name"
}
close $branches
puts "moved the new pins of [dict size $branch_nets] nets with wiring above Metal4 onto branch nets"

# Route the branches and the other nets that gain pins on Metal2 to Metal4
# alone. The
# router trims the tie-high nets' branches to the moved pins by itself, and
# a layer range would have it reroute them whole, upper metal and all.
set touched_nets [dict keys $branch_nets]
foreach entry $plan {
    lassign $entry pin net
    if {![dict exists $released_upper [$net getName]]} {
        lappend touched_nets [$net getName]
    }
}
set touched_nets [lsort -unique $touched_nets]
set_net_routing -layers Metal2-Metal4 [get_nets $touched_nets]
global_route -end_incremental
detailed_route -output_drc $build/connected.drc.rpt -verbose 1

# Stop on any change to a cell, or to the layers above Metal4
if {[snapshot_cells] ne $released_cells} {
    flow_check_failed base_layers "cells were added, removed, resized or moved"
}
set connected_upper [layer_shapes $upper_layers]
set upper_changed [changed_shapes $released_upper $connected_upper]
write_shape_changes $build/upper_changes.txt $released_upper $connected_upper $upper_changed
if {[llength $upper_changed] > 0} {
    flow_check_failed upper_layers "[llength $upper_changed] nets changed above Metal4: [lrange $upper_changed 0 9]"
}

# Keep what the final stage compares with
foreach {file value} [list released_cells.tcl $released_cells released_upper.tcl $released_upper \
    released_wires.tcl $released_wires] {
    set channel [open $build/$file w]
    puts $channel $value
    close $channel
}
set channel [open $build/tie_nets.txt w]
puts $channel [join $tie_nets \n]
close $channel
write_def $build/connected.def
