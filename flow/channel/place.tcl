# Channel partition global placement and scan stitching

source flow/channel/setup.tcl
load_stage pdn
source $layer_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Place for timing with a free site on the right of every cell, then chain
# the scan flops by where they landed. The padding keeps room in the
# datapath for the cells that repair, the clock tree and hold add later
# (about 14% of the placed area). Without it they packed the densest bins
# past 80% and overflowed Metal3 and Metal5 there.
set_placement_padding -global -right 1
global_placement -timing_driven -density 0.65
stitch_scan_chains 8 scan_in scan_out clk loop
grade_step placed

check_constraints
check_macros
check_supplies

save_stage place
