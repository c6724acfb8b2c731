# Channel partition detailed placement and placement-stage timing

source flow/channel/setup.tcl
load_stage resize
source $layer_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

detailed_placement
grade_step legal
check_placement -verbose
estimate_parasitics -placement
report_stage detail

save_stage detail
write_verilog $build/detail.v
