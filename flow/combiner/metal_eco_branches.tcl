# Top-level metal ECO: new branches of nets with upper metal

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/combiner_metal_eco
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef build/channel_eco/channel.lef
read_def $build/scratch.def

# Route the branches on Metal2 to Metal4 among the fixed old wires
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -critical_nets_percentage 0 -verbose
detailed_route -no_timing -output_drc $build/branches.drc.rpt -verbose 1
write_def $build/branches.def
