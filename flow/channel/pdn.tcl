# Channel partition power grid

source flow/channel/setup.tcl
load_stage floorplan

connect_supplies

# Build the logic grid: Metal1 rails and TopMetal1 stripes over the whole
# partition, which are its supply pins. The vias from the rails up to
# TopMetal1 are two cuts wide. A stack as wide as the stripe closes about
# nine Metal2 and Metal4 tracks under every stripe at every rail, and its
# pads cut Metal3 and Metal5 in every gcell of the stripe's column. The band
# has no Metal5 straps: they joined only the TopMetal1 stripes to each other
# and took about a seventh of the band's Metal5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

add_sram_grid $sram

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage pdn
