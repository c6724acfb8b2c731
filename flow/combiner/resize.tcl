# Top-level port buffers and repair after global placement

source flow/combiner/setup.tcl
load_stage place
source $layer_rc
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fanout, then setup. The
# buffers of the ADC ports land in the channel rows. The links that the
# partitions drive are kept out of the repair, because the estimate prices
# them as lower-metal wires while they run on TopMetal2 (0.007 ohm/um), and
# their repeaters would pull every link down into the channel rows and up
# again.
buffer_ports
repair_setup [partition_link_nets]

detailed_placement
grade_step legal
check_cells
close_stage resize placement
