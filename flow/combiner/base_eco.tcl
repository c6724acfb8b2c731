# Top-level base-layer ECO: reset branch, local ties and spare cells

source flow/combiner/eco_setup.tcl
source flow/eco/metal_steps.tcl
source flow/eco/base_steps.tcl
source flow/common/pdn.tcl
set build build/combiner_metal_eco
load_stage_with_tree final
set build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/combiner_base_eco"}]
file mkdir $build
bar_banned_cells
source $kit/layer_rc.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

set fanout_limit 8
set block [ord::get_db_block]

# Note the released cells, wires, area and leakage
set released_cells [snapshot_cells]
set released_pins [net_pins]
set all_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set released_wires [layer_shapes $all_layers]
set released_area [standard_cell_area]
set released_leakage [standard_cell_leakage $build/released.power.rpt]

# Find the output register's flops and the core reset tree, from the
# synchronizer's bypass mux down
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    expr {[string match {u_unwrap.phase_data\\\[*} [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $flops] != 48} {
    flow_check_failed reset "found [llength $flops] phase_data flops, expected 48"
}
set flop_pins [lmap flop $flops {$flop findITerm RESET_B}]
set valid_flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_unwrap.phase_valid*] 0]
set reset_root [tree_root [[[$block findInst $valid_flop] findITerm RESET_B] getNet]]
set root_driver [[net_driver $reset_root] getInst]
if {[[$root_driver getMaster] getName] ne "sg13g2_mux2_1"} {
    flow_check_failed reset "the core reset tree's root is driven by [$root_driver getName], not the bypass mux"
}

# Find the buffered tie nets. Their buffers go, except the buffers of
# constant output ports, which sign-off wants at every port and which get a
# local tie instead.
set tie_trees {}
foreach inst [concat [instances_of_master sg13g2_tiehi] [instances_of_master sg13g2_tielo]] {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [buffer_tree $net]] == 1} {
        continue
    }
    set master [[$inst getMaster] getName]
    set cells [list $inst]
    set nets {}
    set pins {}
    foreach tree_net [buffer_tree $net] {
        if {[llength [$tree_net getBTerms]] > 0} {
            continue
        }
        lappend nets $tree_net
        foreach iterm [net_loads $tree_net] {
            set load [$iterm getInst]
            if {[is_buffer $load] && ![drives_port $load]} {
                lappend cells $load
            } else {
                lappend pins $iterm
            }
        }
    }
    lappend tie_trees [list $master $cells $nets $pins]
    puts "$master tree of [$inst getName]: [llength $cells] cells, [llength $nets] nets, [llength $pins] loads"
}
set tie_cells [concat {*}[lmap tree $tie_trees {lindex $tree 1}]]

remove_fillers
global_route -start_incremental

# Take the output register and the buffers that drive only it off the core
# reset tree, which gets release 1.0's loads back
foreach pin $flop_pins {
    $pin disconnect
}
set removed {}
foreach net [lrange [buffer_tree $reset_root] 1 end] {
    if {[net_fanout $net] == 0} {
        set buffer [[net_driver $net] getInst]
        lappend removed [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}
puts "took [llength $flop_pins] phase_data resets and [llength $removed] buffers off the core reset tree: $removed"

# Split each buffered net of the tree that has more than six loads: its
# flops farthest from the driver move to a new buffer beside them, so that
# every net keeps two free loads for a later change
set tree_limit 6
set split 0
foreach net [lrange [buffer_tree $reset_root] 1 end] {
    set excess [expr {[net_fanout $net] - $tree_limit}]
    if {$excess <= 0} {
        continue
    }
    lassign [pin_xy [net_driver $net]] driver_x driver_y
    set flop_loads {}
    foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            lassign [pin_xy $iterm] x y
            lappend flop_loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
    }
    set moved [lmap entry [lrange [lsort -integer -decreasing -index 1 $flop_loads] 0 $excess] {lindex $entry 0}]
    if {[llength $moved] != $excess + 1} {
        flow_check_failed reset "[$net getName] has [llength $flop_loads] flops to move, needs [expr {$excess + 1}]"
    }
    add_load_buffer reset_split_$split sg13g2_buf_2 $net $moved
    puts "split [$net getName]: [llength $moved] flops to reset_split_$split"
    incr split
}

# Build the output register's own branch from the tree's root: a buffer
# beside the bypass mux, one buffer for each half of the register and one
# for each six flops in x order
set leaves {}
foreach part [even_parts [sort_by_x $flop_pins] 6] {
    lappend leaves $part
}
lassign [$root_driver getLocation] root_x root_y
set branch_buffer [add_cell reset_branch sg13g2_buf_4 [expr {$root_x + 10000}] $root_y]
set branch_net [odb::dbNet_create $block reset_branch_net]
[$branch_buffer findITerm A] connect $reset_root
[$branch_buffer findITerm X] connect $branch_net
set half [expr {[llength $leaves] / 2}]
foreach side {0 1} part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    set middle_net [add_load_buffer reset_branch_$side sg13g2_buf_4 $branch_net [concat {*}$part]]
    foreach leaf $part index [lsearch -all $part *] {
        add_load_buffer reset_branch_${side}_$index sg13g2_buf_2 $middle_net $leaf
    }
}
set branch_nets [buffer_tree $branch_net]
puts "built the output register's branch: [llength $branch_nets] nets below reset_branch"

# Replace each tree with one tie cell for at most eight of its loads, in
# 40 um bins
set tie_bin [ord::microns_to_dbu 40]
set ties_added 0
foreach tree $tie_trees {
    lassign $tree master cells nets pins
    foreach pin $pins {
        $pin disconnect
    }
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    set kind [dict get {sg13g2_tiehi high sg13g2_tielo low} $master]
    set pin_name [dict get {sg13g2_tiehi L_HI sg13g2_tielo L_LO} $master]
    set index 0
    foreach group [tie_groups $pins $tie_bin $fanout_limit] {
        lassign [centroid $group] x y
        set tie [add_cell tie_${kind}_$index $master $x $y]
        set net [odb::dbNet_create $block tie_${kind}_${index}_net]
        [$tie findITerm $pin_name] connect $net
        foreach pin $group {
            $pin connect $net
        }
        incr index
    }
    puts "replaced [llength $cells] cells of a $master tree with $index tie cells for [llength $pins] loads"
    incr ties_added $index
}

# Place the spare groups on a grid over the band, eight across and three
# up, and one beside each partition's reset input, 20 um to its left in the
# channel between partitions
set band_rows [lmap row [$block getRows] {expr {[string match band_* [$row getName]] ? [$row getBBox] : [continue]}}]
set band_x0 [tcl::mathfunc::min {*}[lmap box $band_rows {$box xMin}]]
set band_x1 [tcl::mathfunc::max {*}[lmap box $band_rows {$box xMax}]]
set band_y0 [tcl::mathfunc::min {*}[lmap box $band_rows {$box yMin}]]
set band_y1 [tcl::mathfunc::max {*}[lmap box $band_rows {$box yMax}]]
set spare_points {}
for {set column 0} {$column < 8} {incr column} {
    for {set row 0} {$row < 3} {incr row} {
        lappend spare_points spare_x${column}_y$row \
            [expr {$band_x0 + ($column + 0.5) * ($band_x1 - $band_x0) / 8}] \
            [expr {$band_y0 + ($row + 0.5) * ($band_y1 - $band_y0) / 3}]
    }
}
foreach inst [instances_of_master $partition] {
    lassign [pin_xy [$inst findITerm rst_n]] x y
    lappend spare_points spare_[string range [$inst getName] 2 end] [expr {$x - [ord::microns_to_dbu 20]}] $y
}
set spares {}
foreach {prefix x y} $spare_points {
    lappend spares {*}[add_spare_group $prefix $x $y $spare_gates $fanout_limit]
}
puts "added [expr {[llength $spare_points] / 3}] spare groups of [llength $spares] cells"

# Legalize the new cells with every released cell held in place, then fix
# the spares
hold_frozen_cells $released_cells 1
detailed_placement
hold_frozen_cells $released_cells 0

# Stop if legalization took a new cell far from its loads or grid point
set displacement_limit 40.0
foreach {kind pattern} {reset reset_* tie tie_* spare spare_*} {
    set largest [largest_displacement $pattern]
    puts [format "flow check displacement: %s cells at most %.1f um from their targets" $kind $largest]
    if {$largest > $displacement_limit} {
        flow_check_failed displacement "a $kind cell is $largest um from its target, over $displacement_limit um"
    }
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
check_placement -verbose

# Route every net whose pins changed
set changed [nets_with_changed_pins $released_pins]
destroy_wires $changed
global_route -end_incremental
detailed_route -output_drc $build/final.drc.rpt -verbose 1

# Stop on a moved or resized released cell, or a removed one beyond the tie
# and reset trees' buffers
set moved {}
set gone {}
dict for {name cell} $released_cells {
    set inst [$block findInst $name]
    if {[string match sg13g2_fill_* [lindex $cell 0]]} {
        continue
    } elseif {$inst eq "NULL"} {
        lappend gone $name
    } elseif {[[$inst getMaster] getName] ne [lindex $cell 0] || [$inst getLocation] ne [lindex $cell 1]} {
        lappend moved $name
    }
}
set expected_gone [expr {[llength $tie_cells] + [llength $removed]}]
if {[llength $moved] > 0} {
    flow_check_failed placement "[llength $moved] released cells moved or resized: [lrange $moved 0 9]"
}
if {[llength $gone] != $expected_gone} {
    flow_check_failed placement "[llength $gone] released cells removed, expected $expected_gone"
}
set added [lmap inst [$block getInsts] {expr {[dict exists $released_cells [$inst getName]] ? [continue] : [$inst getName]}}]
set report [open $build/removed_cells.txt w]
puts $report [join [lsort $gone] \n]
close $report
puts "flow check placement: no released cell moved or resized, $expected_gone removed, [llength $added] added"

# Stop on a tie net over the fanout limit or with a buffer other than a
# port's, a reset net over six loads, or a rule violation of the routed
# layout
set tie_count 0
foreach inst [concat [instances_of_master sg13g2_tiehi] [instances_of_master sg13g2_tielo]] {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set buffers [llength [lmap iterm [net_loads $net] {
        set load [$iterm getInst]
        expr {[is_buffer $load] && ![drives_port $load] && $load ni $spares ? 1 : [continue]}
    }]]
    if {[net_fanout $net] > $fanout_limit || $buffers > 0} {
        flow_check_failed ties "[$net getName] has [net_fanout $net] loads and $buffers buffers"
    }
    incr tie_count
}
foreach net [lrange [buffer_tree $reset_root] 1 end] {
    if {[net_fanout $net] > $tree_limit} {
        flow_check_failed reset "[$net getName] of the core reset tree has [net_fanout $net] loads"
    }
}
detailed_route -check_only -output_drc $build/final.drc.rpt
if {[file size $build/final.drc.rpt] > 0} {
    flow_check_failed routing "the routed layout breaks the rules, see $build/final.drc.rpt"
}
set faults [check_wiring -verbose]
if {$faults > 0} {
    flow_check_failed wiring "$faults opens, dead ends or rings in the routed layout"
}
puts "flow check ties: $tie_count tie nets within $fanout_limit loads and without buffers but ports'"
puts "flow check reset: [llength [buffer_tree $reset_root]] core reset nets within $tree_limit loads"
check_antennas -verbose
check_placement -verbose

# Fill, connect the supplies and save the layout
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_supplies
set rerouted [rerouted_nets $released_wires [layer_shapes $all_layers]]
puts "rerouted [llength $rerouted] nets"
save_stage final
write_verilog $build/final.v

# Count the cells, area and leakage against release 1.1
set final_area [standard_cell_area]
set final_leakage [standard_cell_leakage $build/final.power.rpt]
set summary [open $build/changes.txt w]
foreach {name value} [list \
    cells_removed $expected_gone \
    cells_added [llength $added] \
    tie_cells_added $ties_added \
    reset_buffers_added [expr {$split + [llength $branch_nets]}] \
    spare_cells_added [llength $spares] \
    nets_rerouted [llength $rerouted] \
    area_released_um2 [format %.1f $released_area] \
    area_final_um2 [format %.1f $final_area]] {
    puts $summary "$name $value"
    puts "$name $value"
}
foreach corner $corners {
    foreach {name value} [list released [dict get $released_leakage $corner] final [dict get $final_leakage $corner]] {
        puts $summary [format "leakage_${name}_${corner}_uw %.3f" [expr {$value * 1e6}]]
        puts [format "leakage_${name}_${corner}_uw %.3f" [expr {$value * 1e6}]]
    }
}
close $summary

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

# Report the reset at the flops and the partitions, and stop if a
# partition's reset input misses its budget
report_reset final $flops [concat [buffer_tree $reset_root]]
set budget 4.0
set channel [open $build/final.reset.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^reset_input_(\S+)_ns (\S+)} $line -> pin arrival] && $arrival > $budget} {
        flow_check_failed reset "$pin arrives $arrival ns after the synchronizer's clock, over $budget ns"
    }
}
close $channel
report_stage final_func
