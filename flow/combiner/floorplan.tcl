# Top-level floorplan

source flow/combiner/setup.tcl

read_verilog $build/synth.v
link_design combiner
read_constraints $sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

set partitions [instances_of $partition]
set srams [instances_of $sram]
if {[llength $partitions] != 4 || [llength $srams] != 4} {
    error "expected 4 partitions and 4 SRAMs, found [llength $partitions] and [llength $srams]"
}
lassign [master_size $partition] partition_width partition_height
lassign [master_size $sram] sram_width sram_height

# Size the channels: at most 40 um, on whole sites across and whole rows
# up, so that the partitions keep the top level's row and track grid
set channel_limit 40.0
set gap_x [expr {floor($channel_limit / $site_width) * $site_width}]
set gap_y [expr {floor($channel_limit / $row_height) * $row_height}]

# Find the top logic's own cell area, counting each flop as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# A derivative with an outline of its own draws it in its own script
set outline_script [env_or FLOW_FLOORPLAN ""]
if {$outline_script ne ""} {
    source $outline_script
    swap_scan_flops scan_en
    check_macros
    save_stage floorplan
    exit
}

# Size the die. The bottom row holds a left channel, channel 0 and a
# channel that faces the notch. The top row holds the top logic over the
# same width, then channels 1 to 3 with a channel before each and one along
# the right edge.
#
# The top row's height comes from the top logic, not from the partitions.
# It holds two SRAM rows, each rounded up to whole rows with a clearance of
# 10 um to the band (92 rows, 347.76 um), and a band as wide as a partition
# (1,649.28 um) that takes the logic at 57% utilization. With 258,800 um2 of
# logic (13,400 cells, 2,300 of them scan flops) the band needs
# 258,800 / 0.57 / 1,649.28 = 275 um, rounded up to 73 rows (275.94 um), so
# the row is 2 x 347.76 + 275.94 = 971.46 um, 57 um taller than a partition,
# and starts at 56.9%. The partitions stand on the bottom of the top row, so
# that the ADC buses of channels 1 to 3 rise from the notch as little as
# possible.
set utilization 0.57
set sram_clearance 10.0
set band_width $partition_width
set band_rows [expr {int(ceil($cell_area / $utilization / $band_width / $row_height))}]
# A speed grade keeps the released band, and so the released outline
set band_rows [env_or FLOW_BAND_ROWS $band_rows]
set sram_rows [expr {int(ceil(($sram_height + $sram_clearance) / $row_height))}]
set top_row_height [expr {max($partition_height, (2 * $sram_rows + $band_rows) * $row_height)}]
# Take one site off the channel along the right edge. Five full channels
# give a bounding box of 13,384,537 um2, just over the outline's limit of
# 13,384,500 um2, and that channel carries no pins.
set die_width [expr {4 * $partition_width + 5 * $gap_x - $site_width}]
set top_row_y [expr {$partition_height + $gap_y}]
set die_height [expr {$top_row_y + $top_row_height}]
set notch_x [expr {$partition_width + 2 * $gap_x}]
set notch_y $partition_height
set logic_right [expr {$notch_x - $gap_x}]
set notch_share [expr {($die_width - $notch_x) * $notch_y / ($die_width * $die_height)}]
puts [format "top logic %.0f um2, band %d rows at %.1f%%, top row %.2f um" $cell_area $band_rows \
    [expr {100 * $cell_area / ($band_rows * $row_height * $band_width)}] $top_row_height]
puts [format "die %.2f x %.2f um, partition %.2f x %.2f um, channels %.2f and %.2f um, notch %.1f%% of the die" \
    $die_width $die_height $partition_width $partition_height $gap_x $gap_y [expr {100 * $notch_share}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site CoreSite

make_routing_tracks

# Place the partitions, all R0: channel 0 in the bottom row facing the
# notch, channels 1 to 3 in the top row right of the top logic
set partition_origins [list \
    [list $gap_x 0] \
    [list $notch_x $top_row_y] \
    [list [expr {$notch_x + $partition_width + $gap_x}] $top_row_y] \
    [list [expr {$notch_x + 2 * ($partition_width + $gap_x)}] $top_row_y]]
foreach inst $partitions origin $partition_origins {
    place_macro -macro_name [$inst getName] -location $origin -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Place the SRAMs in two columns across the top logic, the first two in name
# order mirrored along its bottom so that their pins face up, the other two
# along the die's top edge. The column left of them continues the left
# channel, and the gaps between and right of them are as wide.
set sram_gap [expr {floor(($logic_right - $gap_x - 2 * $sram_width) / 2 / $site_width) * $site_width}]
set sram_columns [list $gap_x [expr {$gap_x + $sram_width + $sram_gap}]]
foreach inst $srams index {0 1 2 3} {
    set x [lindex $sram_columns [expr {$index % 2}]]
    if {$index < 2} {
        place_macro -macro_name [$inst getName] -location [list $x $top_row_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$die_height - $sram_height}]] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# Keep rows in the band between the SRAM rows alone, at least 10 um clear
# of the SRAM pins, and give each SRAM a halo out to 1 um short of the band,
# so that the band's outer rails keep their vias, and half way across the
# gaps beside it.
set band_low [expr {$top_row_y + $sram_rows * $row_height}]
set band_high [expr {$band_low + $band_rows * $row_height}]
set halo_side [expr {$sram_gap / 2}]
set halo_band [expr {min($band_low - $top_row_y, $die_height - $band_high) - $sram_height - 1.0}]
foreach inst $srams {
    set side [ord::microns_to_dbu $halo_side]
    set band [ord::microns_to_dbu $halo_band]
    odb::dbBox_create $inst $side $band $side $band
}
set site [[lindex [$block getRows] 0] getSite]
set band_sites [expr {int(floor(($logic_right - $gap_x) / $site_width))}]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set row_count [expr {int(round(($band_high - $band_low) / $row_height))}]
for {set index 0} {$index < $row_count} {incr index} {
    set y [expr {$band_low + $index * $row_height}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block band_$index $site [ord::microns_to_dbu $gap_x] [ord::microns_to_dbu $y] \
        $orient HORIZONTAL $band_sites [$site getWidth]
}
puts [format "band %.2f to %.2f um, %d rows of %d sites" $band_low $band_high $row_count $band_sites]

# Give the vertical channels beside each partition rows for port buffers,
# repeaters, clock buffers and antenna diodes, level with the partition's
# pins and 20 um beyond them, and give the channels right of channels 1 to
# 3 a few more rows just above the notch for the buffers of their ADC
# ports. The rest of each channel stays plain, because the grid's vias down
# to the rails would take a fifth of its upright tracks, which the links
# need. Each strip stands 10 um clear of the partitions on both sides, so
# that their edge pins keep a way out.
set clearance [expr {ceil(10.0 / $site_width) * $site_width}]
set strip_sites [expr {int(round(($gap_x - 2 * $clearance) / $site_width))}]
set pin_margin 20.0
set strips {}
foreach inst $partitions index {0 1 2 3} {
    set box [$inst getBBox]
    set left [expr {[ord::dbu_to_microns [$box xMin]] - $gap_x + $clearance}]
    set right [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}]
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
    if {$index <= 1} {
        lappend strips [list $left $low $high]
    }
    lappend strips [list $right $low $high]
    if {$index >= 1} {
        lappend strips [list $right [expr {$notch_y + $row_height}] [expr {$notch_y + 5 * $row_height}]]
    }
}
set channel_rows 0
foreach strip $strips {
    lassign $strip x low high
    for {set y $low} {$y < $high - 1e-3} {set y [expr {$y + $row_height}]} {
        set orient [expr {int(round($y / $row_height)) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block channel_$channel_rows $site [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
            $orient HORIZONTAL $strip_sites [$site getWidth]
        incr channel_rows
    }
}
puts [format "%d channel rows in %d strips, %d sites across each vertical strip" $channel_rows [llength $strips] $strip_sites]

# Block the notch for placement and on every routing layer. The routing
# blockage stands 2 um (the TopMetal2 spacing) inside the notch's edges, so
# that the pins on those edges keep their spacing to it.
create_blockage -region [list $notch_x 0 $die_width $notch_y]
set clearance 2.0
set notch_blockage [list [expr {$notch_x + $clearance}] 0 $die_width [expr {$notch_y - $clearance}]]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}[lmap value $notch_blockage {ord::microns_to_dbu $value}]
    }
}

# Return the port on the net of a partition's pin
proc top_port {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    error "[$inst getName]/$pin_name reaches no port"
}

# Place the pins on the notch's edges by hand, because they lie inside the
# die. adc0 lines up with channel 0's own pins across the channel between.
set channel0 [lindex $partitions 0]
foreach mterm [[$channel0 getMaster] getMTerms] {
    if {![string match adc_* [$mterm getName]]} {
        continue
    }
    set box [[$channel0 findITerm [$mterm getName]] getBBox]
    set length [ord::dbu_to_microns [$box dx]]
    set width [ord::dbu_to_microns [$box dy]]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name [top_port $channel0 [$mterm getName]] -layer $layer \
        -location [list [expr {$notch_x - $length / 2}] [ord::dbu_to_microns [$box yCenter]]] \
        -pin_size [list $length $width]
}

# Bring the clock in at the inner corner of the notch, which is about as far
# from the top logic as from each partition
place_pin -pin_name clk -layer Metal3 -location [list [expr {$notch_x - 0.36}] [expr {$notch_y - 2.1}]] \
    -pin_size {0.72 0.2}

# Bring adc1 to adc3 in on the notch's top edge, in the channel right of
# their partition and in the order of its pins from the bottom up, so that
# each bus turns into its partition without crossings
set pin_pitch 0.96
foreach inst [lrange $partitions 1 end] {
    set channel_x [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $gap_x / 2}]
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
        place_pin -pin_name [lindex $bit 1] -layer Metal4 -location [list $x [expr {$notch_y + 0.36}]] \
            -pin_size {0.2 0.72}
        set x [expr {$x + $pin_pitch}]
    }
}

# Swap flops for scan flops now: the scan replacement must come before the grid
swap_scan_flops scan_en

check_macros
save_stage floorplan
