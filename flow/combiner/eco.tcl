# Top-level kit-update ECO

source flow/combiner/eco_setup.tcl

load_stage_with_tree final
set build build/combiner_eco
file mkdir $build

# Apply the kit update
bar_banned_cells
source $kit/layer_rc.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

# Time the frozen layout with the new rules in both modes
extract_corners $build/frozen
file delete $build/frozen.summary.txt
use_mode constraints/combiner/shift.sdc
report_mode frozen shift
use_mode $sdc
report_mode frozen func

# Replace the banned cells in place
remove_fillers
set frozen_cells [snapshot_cells]
set frozen_nets [net_names]
global_route -start_incremental
split_aoi221
swap_delay_gates
global_connect

# Repair hold with the scan shift paths timed beside the functional ones,
# as the frozen flow does, then setup and the design rules. The partitions'
# inputs keep the frozen flow's hold margin, and the links that they drive
# stay out of the setup repair.
hold_frozen_cells $frozen_cells 1
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set link_nets {}
foreach inst [instances_of_master $partition] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"
            && ![string match scan_out* [[$iterm getMTerm] getName]]} {
            lappend link_nets [$net getName]
        }
    }
}
repair_hold [dict create $partition clk]
repair_setup [get_nets $link_nets] 50
route_changes $frozen_cells $frozen_nets $build/final.drc.rpt
check_adc_routes $partition

# Repair slew and load again on the extracted wires, which read up to twice
# the global routes' estimate on long nets across the die, and route the
# changes
extract_corners $build/routed
set routed_cells [snapshot_cells]
set routed_nets [net_names]
global_route -start_incremental
set_dont_touch [get_nets $link_nets]
repair_design
unset_dont_touch [get_nets $link_nets]
route_changes $routed_cells $routed_nets $build/final.drc.rpt
check_adc_routes $partition
hold_frozen_cells $frozen_cells 0
check_antennas -verbose
check_placement -verbose

# Fill, connect the supplies and save the layout
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies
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
report_stage final_func
