# Base-layer ECO steps

# Create a cell at a point, to be legalized later
proc add_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    dict set ::target_points $name [list [expr {round($x)}] [expr {round($y)}]]
    return $inst
}

# Return the largest distance of the new cells whose names match a pattern
# from their target points, in microns
proc largest_displacement {pattern} {
    set largest 0
    dict for {name point} $::target_points {
        if {![string match $pattern $name]} {
            continue
        }
        lassign [[[ord::get_db_block] findInst $name] getLocation] x y
        lassign $point target_x target_y
        set largest [expr {max($largest, abs($x - $target_x) + abs($y - $target_y))}]
    }
    return [ord::dbu_to_microns $largest]
}

# Return the centroid of some pins in database units
proc centroid {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Put a buffer at the centroid of some load pins, driven from a net, and
# move the pins to its output net
proc add_load_buffer {name master_name input_net pins} {
    lassign [centroid $pins] x y
    set buffer [add_cell $name $master_name $x $y]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    return $output
}

# Sort pins by their place along x
proc sort_by_x {pins} {
    return [lmap entry [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [pin_xy $pin] 0]}]] {
        lindex $entry 0
    }]
}

# Cut a list into parts of nearly equal size, at most size each
proc even_parts {items size} {
    set count [llength $items]
    set parts [expr {($count + $size - 1) / $size}]
    set result {}
    set start 0
    for {set part 0} {$part < $parts} {incr part} {
        set end [expr {($part + 1) * $count / $parts}]
        lappend result [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

# Group pins for local ties: pins in square bins of the given side, each
# bin cut along x into groups of at most size pins
proc tie_groups {pins bin size} {
    set bins [dict create]
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $pin
    }
    set groups {}
    foreach key [lsort [dict keys $bins]] {
        lappend groups {*}[even_parts [sort_by_x [dict get $bins $key]] $size]
    }
    return $groups
}

# Tell whether a cell drives a port
proc drives_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

# Return every input pin of a cell that is a signal
proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Gates of every spare group, by name, master and count
set ::spare_gates {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
    buf2 sg13g2_buf_2 1
    buf8 sg13g2_buf_8 1
    mux2 sg13g2_mux2_1 1
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    diode sg13g2_antennanp 1
}

# Add one group of spare gates at a point, their inputs tied low by the
# group's own tie cells, outputs and the diode's pin open
proc add_spare_group {prefix x y gates fanout_limit} {
    set cells {}
    set inputs {}
    foreach {kind master count} $gates {
        for {set index 0} {$index < $count} {incr index} {
            set inst [add_cell ${prefix}_${kind}_$index $master $x $y]
            lappend cells $inst
            if {$kind ne "diode"} {
                lappend inputs {*}[signal_inputs $inst]
            }
        }
    }
    set index 0
    foreach part [even_parts $inputs [expr {$fanout_limit - 1}]] {
        set tie [add_cell ${prefix}_tie_$index sg13g2_tielo $x $y]
        set net [odb::dbNet_create [ord::get_db_block] ${prefix}_tie_${index}_net]
        [$tie findITerm L_LO] connect $net
        foreach pin $part {
            $pin connect $net
        }
        lappend cells $tie
        incr index
    }
    return $cells
}

# Note the pins of every net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return $pins
}

# Return the nets whose pins differ from a snapshot, new nets included
proc nets_with_changed_pins {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed [[ord::get_db_block] findNet $name]
        }
    }
    return $changed
}

# Sum the area of the standard cells, fill aside, in square microns
proc standard_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Write the power report of each corner, and return the standard cells'
# leakage at each in watts: the total less the macros' and pads'
proc standard_cell_leakage {file} {
    global corners
    set report [open $file w]
    set leakage [dict create]
    foreach corner $corners {
        sta::redirect_string_begin
        report_power -corner $corner -digits 6
        set text [sta::redirect_string_end]
        puts $report "corner $corner\n$text"
        set total {}
        set other 0
        foreach line [split $text \n] {
            if {[regexp {^(Total|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leak]} {
                if {$group eq "Total"} {
                    set total $leak
                } else {
                    set other [expr {$other + $leak}]
                }
            }
        }
        if {$total eq {}} {
            error "no total in the power report at $corner"
        }
        dict set leakage $corner [expr {$total - $other}]
    }
    close $report
    return $leakage
}
