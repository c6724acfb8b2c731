# Channel partition global placement and scan stitching

source flow/channel/setup.tcl
load_stage pdn
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Place for timing, then chain the scan flops by where they landed
global_placement -timing_driven -density 0.65
stitch_scan_chains 8 scan_in scan_out clk loop

check_constraints
check_macros
check_supplies

save_stage place
