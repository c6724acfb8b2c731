# Channel partition floorplan

source flow/channel/setup.tcl

read_verilog $build/synth.v
link_design channel
read_constraints $sdc
check_constraints

set block [ord::get_db_block]
set rows_height 3.78
set site_width 0.48

# Find the SRAMs and the logic area, counting each flop as its scan twin
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram} {
        lappend srams $inst
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]

# Size the partition: two SRAMs side by side set the width, and the band
# between the SRAM rows takes the logic at the target utilization. The
# columns beside and between the SRAMs are halo and hold no rows. The core
# holds the SRAMs and stops five sites short of the side edges and a row
# short of the top and bottom edges, because the grid extends its rails and
# stripes past the core and the rails would otherwise make pins on the
# outline.
set utilization 0.53
set halo_side 20.0
set halo_band 10.0
set margin_x [expr {5 * $site_width}]
set margin_y $rows_height
set width [expr {ceil((2 * $sram_width + 4 * $halo_side) / $site_width) * $site_width}]
set core_width [expr {$width - 2 * $margin_x}]
set band_low [expr {$margin_y + ceil(($sram_height + $halo_band) / $rows_height) * $rows_height}]
set band_rows [expr {int(ceil($cell_area / $utilization / $core_width / $rows_height))}]
# A speed grade keeps the released band, and so the released outline
set band_rows [env_or FLOW_BAND_ROWS $band_rows]
set band_high [expr {$band_low + $band_rows * $rows_height}]
set height [expr {$band_high + $band_low}]
puts [format "logic area %.0f um2, band %d rows (%.2f um), partition %.2f x %.2f um" \
    $cell_area $band_rows [expr {$band_high - $band_low}] $width $height]

initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
make_routing_tracks

# Place the SRAMs with their halos: the first two in name order along the
# bottom of the core, mirrored so that their pins face up, the other two
# along the top of the core. Each halo stops 1 um short of the band, so
# that the band's outer rails keep their vias to the grid.
set columns [list $halo_side [expr {$width - $halo_side - $sram_width}]]
foreach inst $srams index {0 1 2 3} {
    set x [lindex $columns [expr {$index % 2}]]
    if {$index < 2} {
        place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$height - $margin_y - $sram_height}]] \
            -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    set side [ord::microns_to_dbu $halo_side]
    set band [ord::microns_to_dbu [expr {$band_low - $margin_y - $sram_height - 1.0}]]
    odb::dbBox_create $inst $side $band $side $band
}

# Keep rows in the band only until fill, where the rest of the core gets
# rows under the SRAMs' placement blockages
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $band_low - 1e-3 || [ord::dbu_to_microns [$box yMax]] > $band_high + 1e-3} {
        odb::dbRow_destroy $row
    }
}

# Block placement over each SRAM and its halo
set core [$block getCoreArea]
foreach inst $srams {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    odb::dbBlockage_create $block [expr {max([$box xMin] - [$halo xMin], [$core xMin])}] \
        [expr {max([$box yMin] - [$halo yMin], [$core yMin])}] [expr {min([$box xMax] + [$halo xMax], [$core xMax])}] \
        [expr {min([$box yMax] + [$halo yMax], [$core yMax])}]
}

# Pins: the ADC stream and clock at the right end of the band, the link,
# configuration, reset and scan ports at the left end
set right_pins [get_ports {adc_data* adc_start clk}]
set left_pins {}
foreach port [get_ports *] {
    if {[lsearch -exact $right_pins $port] < 0} {
        lappend left_pins $port
    }
}
# Keep the pins 1 um inside the band's ends, since a pin at the very end
# would stand half its width past the rows
set band_range [format "%.2f-%.2f" [expr {$band_low + 1.0}] [expr {$band_high - 1.0}]]
set_io_pin_constraint -region right:$band_range -pin_names [lmap port $right_pins {get_name $port}]
set_io_pin_constraint -region left:$band_range -pin_names [lmap port $left_pins {get_name $port}]
place_pins -hor_layers Metal3 -ver_layers Metal2
grade_step pins

# Swap flops for scan flops now: the scan replacement must come before the grid
swap_scan_flops scan_en

check_macros
save_stage floorplan
