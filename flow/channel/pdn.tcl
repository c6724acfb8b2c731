# Channel partition power grid

source flow/channel/setup.tcl
load_stage floorplan

connect_supplies

# Build the logic grid: Metal1 rails, Metal5 straps across the band and
# TopMetal1 stripes over the whole partition, which are its supply pins.
# Each Metal5 strap lies midway between two rails, clear of the rails' via
# stacks up to TopMetal1.
set rows_height 3.78
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [open_rows]] 0]
set band_low [ord::dbu_to_microns [[$first_row getBBox] yMin]]
set strap_pitch [expr {10 * $rows_height}]
set strap_offset [expr {fmod($band_low + $rows_height / 2, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

add_sram_grid $sram

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage pdn
