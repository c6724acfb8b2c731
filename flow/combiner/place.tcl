# Top-level pins and global placement

source flow/combiner/setup.tcl
load_stage pdn

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# A derivative with an outline of its own placed its pins with it
if {[env_or FLOW_FLOORPLAN ""] eq ""} {
    # Find the band and the upper SRAMs from the band's rows and the macros
    set band_low Inf
    set band_high -Inf
    foreach row [$block getRows] {
        if {[string match band_* [$row getName]]} {
            set band_low [expr {min($band_low, [ord::dbu_to_microns [[$row getBBox] yMin]])}]
            set band_high [expr {max($band_high, [ord::dbu_to_microns [[$row getBBox] yMax]])}]
        }
    }
    set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set upper_left Inf
    set upper_right -Inf
    foreach inst [instances_of $sram] {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set upper_left [expr {min($upper_left, [ord::dbu_to_microns [$box xMin]])}]
            set upper_right [expr {max($upper_right, [ord::dbu_to_microns [$box xMax]])}]
        }
    }

    # Collect the TopMetal1 supply stripes over the upper SRAMs
    set top_layer [$tech findLayer TopMetal1]
    set stripes {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box yMax] > [ord::microns_to_dbu $band_high]} {
                    lappend stripes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
                }
            }
        }
    }

    # Take every second TopMetal1 track over the upper SRAMs that keeps the
    # layer's spacing to the stripes
    set pin_width [ord::dbu_to_microns [$top_layer getWidth]]
    set clearance [expr {[ord::dbu_to_microns [$top_layer getSpacing]] + $pin_width / 2}]
    set pin_distance [expr {2 * [ord::dbu_to_microns [$top_layer getPitch]]}]
    set free_tracks {}
    set previous -Inf
    foreach track [[$block findTrackGrid $top_layer] getGridX] {
        set x [ord::dbu_to_microns $track]
        if {$x < $upper_left + $clearance || $x > $upper_right - $clearance} {
            continue
        }
        set blocked 0
        foreach stripe $stripes {
            if {$x > [lindex $stripe 0] - $clearance && $x < [lindex $stripe 1] + $clearance} {
                set blocked 1
                break
            }
        }
        if {!$blocked && $x - $previous >= $pin_distance} {
            lappend free_tracks $x
            set previous $x
        }
    }

    # Spread the phase stream evenly over those tracks on the top edge. The
    # stream leaves the band upwards over the SRAMs on TopMetal1, which is the
    # lowest upright layer that the SRAMs leave free.
    set phase_pins [lsort -dictionary [lmap port [get_ports phase_*] {get_name $port}]]
    set pin_count [llength $phase_pins]
    if {[llength $free_tracks] < $pin_count} {
        error "[llength $free_tracks] free TopMetal1 tracks over the upper SRAMs for $pin_count phase pins"
    }
    set pin_length [expr {2 * $pin_width}]
    foreach pin_name $phase_pins index [lsearch -all $phase_pins *] {
        set x [lindex $free_tracks [expr {int(round($index * ([llength $free_tracks] - 1) / double($pin_count - 1)))}]]
        place_pin -pin_name $pin_name -layer TopMetal1 -location [list $x [expr {$die_top - $pin_length / 2}]] \
            -pin_size [list $pin_width $pin_length]
    }
    puts [format "placed %d phase pins over %d free TopMetal1 tracks" $pin_count [llength $free_tracks]]

    # Put AXI4-Lite with its clock and reset on the left edge beside the band,
    # and the core reset, test controls and scan outputs there too, because the
    # host that drives the AXI4-Lite port also drives them and the other edges
    # are taken by the streams. The scan inputs go lower on the same edge, level
    # with channel 0's scan inputs across the left channel, where the chains
    # begin.
    set channel0 [lindex [instances_of $partition] 0]
    set chain_low Inf
    set chain_high -Inf
    foreach iterm [$channel0 getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
            set chain_low [expr {min($chain_low, [ord::dbu_to_microns [[$iterm getBBox] yMin]])}]
            set chain_high [expr {max($chain_high, [ord::dbu_to_microns [[$iterm getBBox] yMax]])}]
        }
    }
    set left_pins [get_ports {axi_* cfg_clk cfg_rst_n rst_n scan_en scan_out* test_mode}]
    set_io_pin_constraint -region left:[format "%.2f-%.2f" $band_low $band_high] \
        -pin_names [lmap port $left_pins {get_name $port}]
    set_io_pin_constraint -region left:[format "%.2f-%.2f" [expr {$chain_low - 10}] [expr {$chain_high + 10}]] \
        -pin_names [lmap port [get_ports scan_in*] {get_name $port}]
    place_pins -hor_layers Metal3 -ver_layers Metal4
}
grade_step pins

# Place the top's own cells in the band for timing. The channel rows are
# blocked meanwhile, because the placer would otherwise pull the registers
# that face the partitions out into the channels.
set channel_blockages {}
foreach row [$block getRows] {
    if {[string match channel_* [$row getName]]} {
        set box [$row getBBox]
        lappend channel_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
source $layer_rc
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
global_placement -timing_driven -density 0.65
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# Stitch the top's segment of every chain by where its flops landed. The
# chains enter the partitions at the scan ports, so the top's segment is
# moved behind channel 3's scan outputs, and its end drives the scan output.
# Each segment enters from the partitions on the right and runs leftward,
# through its core_clk flops first and then, behind a lockup latch, its
# cfg_clk flops, which lie near the AXI4-Lite pins and the scan outputs.
set chain_count [llength [get_ports scan_in*]]
stitch_scan_chains $chain_count scan_in scan_out {clk cfg_clk} leftward
set last_partition [lindex [instances_of $partition] end]
for {set index 0} {$index < $chain_count} {incr index} {
    set source [pin_net [$last_partition findITerm "scan_out\[$index\]"]]
    foreach iterm [[port_net "scan_in\[$index\]"] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            $iterm connect $source
        }
    }
}

grade_step placed

# Connect the supplies of the lockup latches and their tie cells
global_connect

check_constraints
check_macros
check_supplies

estimate_parasitics -placement
report_stage place
save_stage place
