# Channel partition kit-update ECO

set corners {slow fast}
source flow/channel/setup.tcl
source flow/eco/steps.tcl
load_stage_with_tree final
set build build/channel_eco
file mkdir $build

# Apply the kit update
bar_banned_cells
source $kit/layer_rc.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Time the frozen layout with the new rules in both modes
extract_corners $build/frozen
file delete $build/frozen.summary.txt
use_mode constraints/channel/shift.sdc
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

# Repair hold in scan shift first, then in functional mode with the SRAM
# inputs' margin, then setup and the design rules
hold_frozen_cells $frozen_cells 1
estimate_parasitics -global_routing
use_mode constraints/channel/shift.sdc
repair_timing -hold -hold_margin 0.05
use_mode $sdc
repair_hold
repair_setup
route_changes $frozen_cells $frozen_nets $build/final.drc.rpt

# Repair slew and load again on the extracted wires, which can read far
# above the global routes' estimate on long nets, and route the changes
extract_corners $build/routed
set routed_cells [snapshot_cells]
set routed_nets [net_names]
global_route -start_incremental
repair_design
route_changes $routed_cells $routed_nets $build/final.drc.rpt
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
use_mode constraints/channel/shift.sdc
report_mode final shift
use_mode $sdc
report_mode final func
report_stage final_func
