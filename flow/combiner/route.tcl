# Top-level global route, repair on its wires and antenna diodes

set corners {slow fast}
source flow/combiner/setup.tcl
load_stage_with_tree cts
unset_case_analysis [get_ports scan_en]
source $layer_rc
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

set block [ord::get_db_block]

# Leave Metal2 and Metal3 room for the cells' pins and the detailed router
# in the band, a little less than in the partition because the SRAM pins on
# both edges of the band need the upright tracks. Metal4 and Metal5 keep the
# setting of the rest of the die, because a cut there overflowed the band's
# lowest gcells, where every pin of the lower SRAMs rises into the band.
# Elsewhere the top level is channels and the space over macros, with few
# pins, and the links of the partitions need nearly all of the channels'
# upright tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set band_low Inf
set band_high -Inf
set band_right -Inf
foreach row [$block getRows] {
    if {[string match band_* [$row getName]]} {
        set band_low [expr {min($band_low, [ord::dbu_to_microns [[$row getBBox] yMin]])}]
        set band_high [expr {max($band_high, [ord::dbu_to_microns [[$row getBBox] yMax]])}]
        set band_right [expr {max($band_right, [ord::dbu_to_microns [[$row getBBox] xMax]])}]
    }
}
# A derivative whose band is mostly a corridor for the links and the SRAM
# buses keeps the die's settings there. A grade may keep them in the band's
# edge rows too (::band_route_inset), where the SRAM pins rise into the band.
if {[env_or FLOW_FLOORPLAN ""] eq ""} {
    set band_inset [expr {[info exists ::band_route_inset] ? $::band_route_inset : 0}]
    set band_region [list 0 [expr {$band_low + $band_inset}] $band_right [expr {$band_high - $band_inset}]]
    set_global_routing_region_adjustment $band_region -layer Metal2 -adjustment 0.5
    set_global_routing_region_adjustment $band_region -layer Metal3 -adjustment 0.4
}
grade_step routing

# Keep every tenth TopMetal2 track back from the global route, because with
# all of the layer offered the global route filled it over channel 1 and
# the detailed router left five shorts there. The tracks are blocked one by
# one, because a layer adjustment is rounded down on each gcell edge, which
# holds one or two TopMetal2 tracks or three or four of TopMetal1: any cut
# from 5% to 50% took 42% of either layer. TopMetal1 is therefore not cut.
# The third track of every ten is taken, which no strap covers. The
# blockages come off once the global routes are final, so that the detailed
# router has every track.
set reserve_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set reserve_width [ord::microns_to_dbu 1.0]
set reserve_grid [[$block findTrackGrid $reserve_layer] getGridY]
set reserved_tracks {}
for {set index 2} {$index < [llength $reserve_grid]} {incr index 10} {
    set track [lindex $reserve_grid $index]
    lappend reserved_tracks [odb::dbObstruction_create $block $reserve_layer [$die xMin] \
        [expr {$track - $reserve_width / 2}] [$die xMax] [expr {$track + $reserve_width / 2}]]
}
puts "kept [llength $reserved_tracks] TopMetal2 tracks back from the global route"

# Put a diode beside each input of every partition and beside each gate
# that a partition drives. The partition's abstract carries no antenna
# figures, so the router cannot see what a long wire does to the gates
# behind those pins. The diodes go in before the global route, so that the
# route counts them from the start.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [instances_of $partition] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set protected {}
        if {[$iterm isInputSignal]} {
            lappend protected $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend protected $load
                }
            }
        }
        foreach pin $protected {
            set diode [odb::dbInst_create $block $diode_master diode_$diodes]
            set box [$pin getBBox]
            $diode setLocation [$box xMin] [$box yMin]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "placed $diodes diodes at the partitions' pins and the gates they drive"
global_connect
detailed_placement

# Route once without rip-up for the congestion map, and stop there
if {[info exists first_route_only]} {
    global_route -congestion_iterations 0 -allow_congestion -verbose -congestion_report_file $build/congestion.rpt
    return
}

# Delete the last report, because a route without overflow writes none
file delete $build/route.congestion.rpt $build/route.overflow.txt
global_route -congestion_report_file $build/route.congestion.rpt -verbose
report_route_overflow first

# Check that every ADC bus is connected (R9)
check_adc_routes $partition

# Repair slew, load and setup, then hold, on the routed wires, with the
# links still left to the partitions' line drivers. Slew and load keep half
# in hand, because the extraction read one in ten of the nets that cross a
# partition at 1.38 times the global routes' estimate or more, and sign-off
# read a band net on Metal5 at 334 fF for 152 fF. With 30% in hand that net
# broke its limit.
estimate_parasitics -global_routing
report_stage route_before_repair
global_route -start_incremental
repair_setup [partition_link_nets] 50
repair_hold [dict create $partition clk]
detailed_placement
file delete $build/route.congestion.rpt
global_route -end_incremental
set ::route_overflow [report_route_overflow repaired]
check_adc_routes $partition

# Protect the other long wires with diodes while the global routes stand
repair_antennas sg13g2_antennanp -ratio_margin 30
foreach obstruction $reserved_tracks {
    odb::dbObstruction_destroy $obstruction
}
check_cells
grade_step routed
close_stage route global_routing
