# Top-level power grid

source flow/combiner/setup.tcl
load_stage floorplan

connect_supplies

# Build the top grid: TopMetal2 straps across the whole L, which are the
# supply pins, and TopMetal1 stripes down to the Metal1 rails of the band.
# One strap of each net every 240 um leaves nine tenths of TopMetal2 to
# the links that cross the partitions, because 201 nets cross channel 1,
# which has 230 TopMetal2 tracks over its height. The TopMetal1 pairs
# repeat at a whole fraction of the partitions' pitch, centred on the
# channels, so that every vertical channel holds one pair and those beside
# channel 0 join the bottom row's straps to the top row's.
#
# The straps are 4.8 um wide, under the 5 um above which the kit asks 5 um
# of space to any TopMetal2 wire alongside for more than 50 um (TM2.bR),
# which the router does not know; the top level's drop leaves room for it.
#
# The vias from the rails up to TopMetal1 are two cuts wide. A stack as wide
# as the stripe would close the upright tracks under both stripes of a
# channel's pair at every rail of its rows, a fifth of the channel, where the
# links and the ADC buses need them.
set partitions [instances_of $partition]
set partition_pitch [ord::dbu_to_microns [expr {[[[lindex $partitions 2] getBBox] xMin] - [[[lindex $partitions 1] getBBox] xMin]}]]
set channel_centre [expr {[ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMin]] / 2}]
set stripe_pitch [expr {round($partition_pitch / round($partition_pitch / 120.0) / 0.005) * 0.005}]
set stripe_width 4.0
set stripe_spacing 12.0
set stripe_offset [expr {round(($channel_centre - $stripe_width - $stripe_spacing / 2) / 0.005) * 0.005}]
puts [format "TopMetal1 pairs every %.3f um from %.2f um" $stripe_pitch $stripe_offset]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing \
    -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 240.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins to the straps that cross them
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

add_sram_grid $sram

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage pdn
