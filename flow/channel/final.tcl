# Channel partition fill and detailed route

set corners {slow fast}
source flow/channel/setup.tcl
load_stage_with_tree route
source $layer_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Run rows under the SRAMs, then fill, route in detail and extract
fill_core_with_rows
finish_layout
grade_step final
