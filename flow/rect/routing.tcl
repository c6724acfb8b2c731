# Rectangular derivative, before the global route

source flow/grade/routing.tcl
source flow/grade/steps.tcl

# Offer the router more of Metal2, the lower upright layer of the channels.
# Each partition's links, about 110 nets, rise to the band in the 40 um
# channel left of it, which has about 120 upright tracks at the die's
# settings.
set_global_routing_layer_adjustment Metal2 0.15

# Clock the SRAMs early
clock_srams_early [get_cells -filter "ref_name =~ sg13g2_sdf*" {u_prior.write_data* u_prior.address* u_prior.write_enable*}]
