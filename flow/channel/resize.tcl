# Channel partition repair after global placement

source flow/channel/setup.tcl
load_stage place
source $layer_rc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fanout, then setup
buffer_ports
repair_setup

save_stage resize
