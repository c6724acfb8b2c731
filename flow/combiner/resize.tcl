# Top-level port buffers and repair after global placement

source flow/combiner/setup.tcl
load_stage place
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fanout, then setup. The
# buffers of the ADC ports and the repeaters on the long nets to the
# partitions land in the channel rows.
buffer_ports
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage resize
save_stage resize
