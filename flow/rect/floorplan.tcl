# Rectangular derivative floorplan

# Channels of at most 40 um, on whole sites across and whole rows up
set channel_limit 40.0
set gap_x [expr {floor($channel_limit / $site_width) * $site_width}]
set gap_y [expr {floor($channel_limit / $row_height) * $row_height}]

# The partitions stand in a row on the ADC edge with a channel before each
# and one along the right edge. Above them, one horizontal channel, then the
# band of top-level rows under the SRAMs, then the SRAMs on the phase edge
# with their pins facing the band.
set band_rows [env_or FLOW_BAND_ROWS 20]
set sram_clearance 7.0
set die_width [expr {4 * $partition_width + 5 * $gap_x}]
set band_low [expr {$partition_height + $gap_y}]
set band_high [expr {$band_low + $band_rows * $row_height}]
set die_height [expr {ceil(($band_high + $sram_clearance + $sram_height) / $row_height) * $row_height}]
set sram_y [expr {$die_height - $sram_height}]
puts [format "die %.2f x %.2f um, %.3f mm2, partition %.2f x %.2f um, channels %.2f and %.2f um, band %d rows" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] $partition_width $partition_height \
    $gap_x $gap_y $band_rows]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site CoreSite
make_routing_tracks

# Partitions in R0 along the ADC edge
foreach inst $partitions index {0 1 2 3} {
    set x [expr {$gap_x + $index * ($partition_width + $gap_x)}]
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# The top logic takes the top row between the left edges of the middle two
# partitions, where their links rise in the channels, and 60 um beyond
# them, so that only the outer partitions' links run under the SRAMs. The
# prior SRAMs stand in pairs on either side of it, R0 so that their pins
# face the band, on the phase edge, which is on whole rows. Their halos
# reach 1 um short of the band, so that its outer rails keep their vias,
# and touch between the SRAMs of a pair.
set sram_halo [expr {$sram_y - $band_high - 1.0}]
set logic_margin 60.0
set logic_left [expr {[ord::dbu_to_microns [[[lindex $partitions 1] getBBox] xMin]] - $logic_margin}]
set logic_right [expr {[ord::dbu_to_microns [[[lindex $partitions 2] getBBox] xMin]] + $logic_margin}]
set pitch [expr {ceil(($sram_width + 2 * $sram_halo) / $site_width) * $site_width}]
set inner_left [expr {floor(($logic_left - $sram_halo - $sram_width) / $site_width) * $site_width}]
set inner_right [expr {ceil(($logic_right + $sram_halo) / $site_width) * $site_width}]
set sram_columns [list [expr {$inner_left - $pitch}] $inner_left $inner_right [expr {$inner_right + $pitch}]]
foreach inst $srams x $sram_columns {
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set halo [ord::microns_to_dbu $sram_halo]
    odb::dbBox_create $inst $halo $halo $halo 0
}
puts [format "top logic %.0f um2 over %.2f um between the SRAM pairs, %.1f%% of the rows there" $cell_area \
    [expr {$logic_right - $logic_left}] [expr {100 * $cell_area / ($logic_right - $logic_left) / ($die_height - $band_low)}]]

# Rows: the band over the whole width between the edge channels, and rows
# beside the SRAMs up to the phase edge, clear of their halos
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
proc add_rows {prefix x_low x_high y_low y_high} {
    global block site site_width row_height
    set sites [expr {int(floor(($x_high - $x_low) / $site_width + 1e-6))}]
    set count [expr {int(round(($y_high - $y_low) / $row_height))}]
    for {set index 0} {$index < $count} {incr index} {
        set y [expr {$y_low + $index * $row_height}]
        set orient [expr {int(round($y / $row_height)) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ${prefix}_$index $site [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y] \
            $orient HORIZONTAL $sites [$site getWidth]
    }
    return $count
}
add_rows band $gap_x [expr {$die_width - $gap_x}] $band_low $band_high
set gap_low [expr {ceil(($sram_y - $sram_halo) / $row_height) * $row_height}]
set gap_high [expr {floor($die_height / $row_height) * $row_height}]
set edges [list $gap_x]
foreach inst $srams {
    set box [$inst getBBox]
    lappend edges [expr {[ord::dbu_to_microns [$box xMin]] - $sram_halo}] [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo}]
}
lappend edges [expr {$die_width - $gap_x}]
set gap_rows 0
foreach {left right} $edges index {0 1 2 3 4} {
    set left [expr {ceil($left / $site_width) * $site_width}]
    set right [expr {floor($right / $site_width) * $site_width}]
    if {$right - $left < 10.0} {
        continue
    }
    incr gap_rows [add_rows gap${index} $left $right $gap_low $gap_high]
}
puts [format "band %.2f to %.2f um, %d rows beside the SRAMs from %.2f to %.2f um" \
    $band_low $band_high $gap_rows $gap_low $gap_high]

# Rows in the channels beside each partition, level with its pins and 20 um
# beyond them, 10 um clear of the partitions so that their edge pins keep a
# way out
set clearance [expr {ceil(10.0 / $site_width) * $site_width}]
set pin_margin 20.0
set channel_rows 0
foreach inst $partitions index {0 1 2 3} {
    set box [$inst getBBox]
    set pins_low Inf
    set pins_high -Inf
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pins_low [expr {min($pins_low, [ord::dbu_to_microns [[$iterm getBBox] yMin]])}]
            set pins_high [expr {max($pins_high, [ord::dbu_to_microns [[$iterm getBBox] yMax]])}]
        }
    }
    set low [expr {floor(($pins_low - $pin_margin) / $row_height) * $row_height}]
    set high [expr {ceil(($pins_high + $pin_margin) / $row_height) * $row_height}]
    set left [expr {[ord::dbu_to_microns [$box xMin]] - $gap_x + $clearance}]
    set right [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}]
    if {$index == 0} {
        incr channel_rows [add_rows channel_left $left [expr {$left + $gap_x - 2 * $clearance}] $low $high]
    }
    incr channel_rows [add_rows channel_$index $right [expr {$right + $gap_x - 2 * $clearance}] $low $high]
}
puts "$channel_rows channel rows"

# Return the port on the net of a partition's pin
proc top_port {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    error "[$inst getName]/$pin_name reaches no port"
}

# ADC buses on the ADC edge, each in the channel right of its partition in
# the order of the partition's pins from the bottom up, so that each bus
# rises to its pins without crossings
set pin_pitch 0.96
set channel_centres {}
foreach inst $partitions {
    set channel_x [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $gap_x / 2}]
    lappend channel_centres $channel_x
    set bus {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[string match adc_* [$mterm getName]]} {
            set y [ord::dbu_to_microns [[[$inst findITerm [$mterm getName]] getBBox] yCenter]]
            lappend bus [list $y [top_port $inst [$mterm getName]]]
        }
    }
    set bus [lsort -real -index 0 $bus]
    set x [expr {floor(($channel_x - ([llength $bus] - 1) * $pin_pitch / 2) / $site_width) * $site_width}]
    foreach bit $bus {
        place_pin -pin_name [lindex $bit 1] -layer Metal4 -location [list $x 0.36] -pin_size {0.2 0.72}
        set x [expr {$x + $pin_pitch}]
    }
}

# The clock enters on the ADC edge in the middle channel, beside adc1, the
# die's centre for the tree
set clock_x [expr {floor(([lindex $channel_centres 1] + 18 * $pin_pitch) / $site_width) * $site_width}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0.36] -pin_size {0.2 0.72}

# The phase stream on the phase edge, over the rows between the middle SRAMs
set middle_left [ord::dbu_to_microns [[[lindex $srams 1] getBBox] xMax]]
set middle_right [ord::dbu_to_microns [[[lindex $srams 2] getBBox] xMin]]
set phase_pins [lsort -dictionary [lmap port [get_ports phase_*] {get_name $port}]]
set phase_pitch 4.8
set x [expr {floor((($middle_left + $middle_right) / 2 - ([llength $phase_pins] - 1) * $phase_pitch / 2) / $site_width) * $site_width}]
foreach pin_name $phase_pins {
    place_pin -pin_name $pin_name -layer Metal4 -location [list $x [expr {$die_height - 0.36}]] -pin_size {0.2 0.72}
    set x [expr {$x + $phase_pitch}]
}

# AXI4-Lite, its clock and reset, the core reset, test controls and scan
# outputs on the left edge beside the band and SRAM 0, and the scan inputs
# level with channel 0's scan inputs across the left channel
set channel0 [lindex $partitions 0]
set chain_low Inf
set chain_high -Inf
foreach iterm [$channel0 getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        set chain_low [expr {min($chain_low, [ord::dbu_to_microns [[$iterm getBBox] yMin]])}]
        set chain_high [expr {max($chain_high, [ord::dbu_to_microns [[$iterm getBBox] yMax]])}]
    }
}
set left_pins [get_ports {axi_* cfg_clk cfg_rst_n rst_n scan_en scan_out* test_mode}]
set_io_pin_constraint -region left:[format "%.2f-%.2f" $band_low [expr {$die_height - 10}]] \
    -pin_names [lmap port $left_pins {get_name $port}]
set_io_pin_constraint -region left:[format "%.2f-%.2f" [expr {$chain_low - 10}] [expr {$chain_high + 10}]] \
    -pin_names [lmap port [get_ports scan_in*] {get_name $port}]
place_pins -hor_layers Metal3 -ver_layers Metal4
