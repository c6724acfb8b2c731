# Floorplan and scan check of the channel partition

source flow/channel/setup.tcl
set database $::env(CHECK_DB)
read_db $database
puts "checking $database"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {rule text} {
    global failures reported
    incr failures
    if {[incr reported($rule)] <= 5} {
        puts "FAIL $rule: $text"
    }
}

proc pass {rule text} {
    puts "pass $rule: $text"
}

proc um {dbu} {
    format %.2f [ord::dbu_to_microns $dbu]
}

# Gather SRAMs, cells and rows
set srams {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    } else {
        lappend cells $inst
    }
}
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows_low [$die yMax]
set rows_high [$die yMin]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_low [expr {min($rows_low, [$box yMin])}]
    set rows_high [expr {max($rows_high, [$box yMax])}]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}

# SRAMs: four, R0 along the top edge and MX along the bottom edge
if {[llength $srams] != 4} {
    fail sram_count "[llength $srams] SRAMs, 4 expected"
}
foreach inst $srams {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set expected [expr {$centre < $die_middle ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail orientation "[$inst getName] is [$inst getOrient], $expected expected so that its pins face the band"
    } else {
        pass orientation "[$inst getName] $expected"
    }
}

# Halos: every SRAM has one, and no row or cell lies inside it
set keepouts {}
foreach inst $srams {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
        fail halo "[$inst getName] has no halo on every side"
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
proc overlaps {box keepout} {
    lassign $keepout name x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
set intruders 0
foreach keepout $keepouts {
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            fail halo "row [$row getName] reaches into the halo of [lindex $keepout 0]"
        }
    }
    foreach inst $cells {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
            incr intruders
            if {$intruders <= 5} {
                fail halo "[$inst getName] lies in the halo of [lindex $keepout 0]"
            }
        }
    }
}
if {$intruders == 0 && [llength $keepouts] == [llength $srams]} {
    pass halo "no row or cell inside the [llength $keepouts] halos"
}

# Utilization: 53% of the rows at the floorplan, before any cell is placed
set cell_area 0.0
set placed 0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst isPlaced]} {
        incr placed
    }
}
set utilization [expr {$cell_area / $row_area}]
if {$placed == 0} {
    if {abs($utilization - 0.53) > 0.015} {
        fail utilization [format "%.1f%% at the floorplan, 53%% +/- 1.5 expected" [expr {100 * $utilization}]]
    } else {
        pass utilization [format "%.1f%% at the floorplan" [expr {100 * $utilization}]]
    }
} elseif {$utilization > 0.70} {
    fail utilization [format "%.1f%% after placement, 70%% at most" [expr {100 * $utilization}]]
} else {
    pass utilization [format "%.1f%% after placement" [expr {100 * $utilization}]]
}

# Pins: ADC and clock at the right end of the band, all others at the left
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail layers "supply pin $name on [[$box getTechLayer] getName], TopMetal1 expected"
                }
            }
        }
        continue
    }
    set side [expr {[regexp {^(adc_data|adc_start|clk)} $name] ? "right" : "left"}]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail pins "$name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set edge [expr {$side eq "right" ? [$box xMax] == [$die xMax] : [$box xMin] == [$die xMin]}]
            if {!$edge || [$box yMin] < $rows_low || [$box yMax] > $rows_high} {
                fail pins "$name at ([um [$box xMin]], [um [$box yMin]]) is not on the $side end of the band"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail layers "$name on [[$box getTechLayer] getName], above TopMetal1"
            }
        }
    }
}
pass pins "[llength [$block getBTerms]] ports checked against their sides"

# Layers: routing ends at TopMetal1, and no wire lies above it
set highest [$block getMaxRoutingLayer]
if {$highest > $top_level} {
    fail layers "the routing layers reach level $highest, above TopMetal1"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail layers "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
pass layers "routing levels [$block getMinRoutingLayer] to $highest, TopMetal1 is level $top_level"

# Scan: every flop is a scan flop, scan_en reaches each enable through
# buffers and an even number of inverters
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}
proc fanout_through_buffers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set out [[$inst getFirstOutput] getNet]
            set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
            if {$out ne "NULL"} {
                lappend found {*}[fanout_through_buffers $out [expr {$inverted ^ $flip}]]
            }
        } else {
            lappend found [list [[$iterm getMTerm] getName] $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm $inverted]
        }
    }
    return $found
}
set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbp} $master]} {
        fail scan "[$inst getName] is a plain flop ($master)"
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set enables 0
foreach load [fanout_through_buffers [[$block findBTerm scan_en] getNet]] {
    lassign $load pin object inverted
    if {$pin eq "SCE" && !$inverted} {
        incr enables
    }
}
if {$enables != [llength $flops]} {
    fail scan "scan_en reaches $enables scan enables of [llength $flops]"
} else {
    pass scan "[llength $flops] scan flops, all enabled by scan_en"
}

# Chains: eight, each from scan_in[k] to scan_out[k], every scan flop on one
set chained 0
set stitched 0
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "note chains: the scan flops are not stitched yet"
} else {
    for {set k 0} {$k < 8} {incr k} {
        set bterm [$block findBTerm "scan_in\[$k\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set last ""
        while 1 {
            if {$net eq "NULL"} {
                fail chains "chain $k breaks after $length flops"
                break
            }
            set next {}
            set ends {}
            foreach load [fanout_through_buffers $net] {
                lassign $load pin object inverted
                if {$pin eq "SCD"} {
                    lappend next $object
                } elseif {$pin eq "port" && [string match scan_out* [$object getName]]} {
                    lappend ends [$object getName]
                }
            }
            if {[llength $next] + [llength $ends] != 1} {
                fail chains "chain $k forks after $length flops ([llength $next] scan inputs, ports [join $ends])"
                break
            }
            if {[llength $ends] == 1} {
                if {[lindex $ends 0] ne "scan_out\[$k\]"} {
                    fail chains "chain $k ends at [lindex $ends 0]"
                } elseif {$last ne "" && [is_first_sync_stage $last]} {
                    fail chains "chain $k ends on the synchronizer stage [$last getName]"
                } else {
                    pass chains "chain $k: $length flops from scan_in\[$k\] to scan_out\[$k\]"
                }
                break
            }
            set last [[lindex $next 0] getInst]
            incr length
            if {$length > [llength $flops]} {
                fail chains "chain $k loops"
                break
            }
            set net [[$last findITerm Q] getNet]
        }
        incr chained $length
    }
    if {$chained != [llength $flops]} {
        fail chains "$chained of [llength $flops] scan flops are on the chains"
    }
}

if {$failures > 0} {
    puts "floorplan check: $failures failures in $database"
    exit 1
}
puts "floorplan check: pass ($database)"
