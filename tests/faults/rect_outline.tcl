# deliberate test bug: the rectangle's first legal placement with one partition, SRAM, pin, cell or edge out of its place

source flow/combiner/setup.tcl
read_db $build/resize.odb
set block [ord::get_db_block]
set fault $::env(FAULT_KIND)

switch $fault {
    partition {
        # Lift channel 1 off the ADC edge by 20 um, short of the band
        set inst [lindex [instances_of $partition] 1]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + [ord::microns_to_dbu 20.0]}]
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] lifted to y [ord::dbu_to_microns [[$inst getBBox] yMin]] um"
    }
    sram {
        # Mirror the second SRAM in place, so that its pins face the phase edge
        set inst [lindex [instances_of $sram] 1]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] turned to [$inst getOrient]"
    }
    pin {
        # Move phase_valid from the phase edge to the ADC edge, under channel 2
        set box [[lindex [instances_of $partition] 2] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name phase_valid -layer Metal4 -location [list $x 0.36] -pin_size {0.2 0.72}
        puts "fault: phase_valid moved to ($x, 0) on the ADC edge"
    }
    notch {
        # Block the lower right corner for placement, right of channel 3's left edge, as the L's notch was
        set die [$block getDieArea]
        set box [[lindex [instances_of $partition] 3] getBBox]
        odb::dbBlockage_create $block [$box xMin] [$die yMin] [$die xMax] [$box yMax]
        puts "fault: placement blockage from x [ord::dbu_to_microns [$box xMin]] um to the lower right corner"
    }
    area {
        # Raise the die's top edge by 20 um
        set die [$block getDieArea]
        $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu 20.0]}]]
        puts "fault: die raised to [ord::dbu_to_microns [[$block getDieArea] yMax]] um"
    }
    keepout {
        # Move the first placed logic cell onto the middle of channel 2
        set box [[lindex [instances_of $partition] 2] getBBox]
        foreach inst [$block getInsts] {
            if {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} {
                $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                puts "fault: [$inst getName] moved onto channel 2"
                break
            }
        }
    }
    default {
        puts "fault: unknown kind $fault"
        exit 1
    }
}

write_db $::env(FAULT_DB)
