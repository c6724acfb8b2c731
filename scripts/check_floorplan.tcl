# Floorplan and scan check

set level $::env(CHECK_LEVEL)
source flow/$level/setup.tcl
set database $::env(CHECK_DB)
read_db $database
puts "checking $level in $database"

# Read a derivative's outline targets where its make rules name them
set outline [env_or CHECK_OUTLINE ""]
if {$outline ne ""} {
    source $outline
    puts "outline targets from $outline"
}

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

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# Gather SRAMs, partitions, cells and rows
set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram} {
        lappend srams $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    } else {
        lappend cells $inst
    }
}
set die [$block getDieArea]
set open [open_rows]
set rows_low [$die yMax]
set rows_high [$die yMin]
foreach row $open {
    if {[string match channel_* [$row getName]]} {
        continue
    }
    set box [$row getBBox]
    set rows_low [expr {min($rows_low, [$box yMin])}]
    set rows_high [expr {max($rows_high, [$box yMax])}]
}
set rows_middle [expr {($rows_low + $rows_high) / 2}]
set placed 0
foreach inst $cells {
    if {[$inst isPlaced]} {
        incr placed
    }
}
set stage [expr {$placed == 0 ? "floorplan" : "placement"}]
set expected_partitions [expr {$level eq "combiner" ? 4 : 0}]

# Macros: four SRAMs facing the band, MX below it and R0 above it, and
# every partition in R0
if {[llength $srams] != 4} {
    fail macros "[llength $srams] SRAMs, 4 expected"
}
if {[llength $partitions] != $expected_partitions} {
    fail macros "[llength $partitions] partitions, $expected_partitions expected"
}
foreach inst $srams {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set expected [expr {$centre < $rows_middle ? "MX" : "R0"}]
    if {$outline ne ""} {
        set expected $outline_sram_orient
    }
    if {[$inst getOrient] ne $expected} {
        fail orientation "[$inst getName] is [$inst getOrient], $expected expected so that its pins face the band"
    } else {
        pass orientation "[$inst getName] $expected"
    }
}
foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
        fail orientation "[$inst getName] is [$inst getOrient], R0 expected"
    } else {
        pass orientation "[$inst getName] R0"
    }
}

# Halos: every SRAM has one, and no row or cell lies inside it
set keepouts {}
foreach inst $srams {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    set bare {}
    if {$halo ne "NULL"} {
        set bare [lmap side {xMin yMin xMax yMax} {expr {[$halo $side] <= 0 ? $side : [continue]}}]
    }

    # Let a derivative's SRAM go without a halo on a side that lies on the die edge
    if {$outline ne ""} {
        set bare [lmap side $bare {expr {[$box $side] == [$die $side] ? [continue] : $side}}]
    }
    if {$halo eq "NULL" || [llength $bare] > 0} {
        fail halo "[$inst getName] has no halo on every side"
        continue
    }
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {![overlaps $box $x1 $y1 $x2 $y2]} {
            continue
        }
        set part [list [expr {max($x1, [$box xMin])}] [expr {max($y1, [$box yMin])}] \
            [expr {min($x2, [$box xMax])}] [expr {min($y2, [$box yMax])}]]
        set blocked 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area xMin] <= [lindex $part 0] && [$area yMin] <= [lindex $part 1] \
                && [$area xMax] >= [lindex $part 2] && [$area yMax] >= [lindex $part 3]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            fail halo "row [$row getName] reaches into the halo of $name without a placement blockage over it"
        }
    }
    foreach inst $cells {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
            incr intruders
            if {$intruders <= 5} {
                fail halo "[$inst getName] lies in the halo of $name"
            }
        }
    }
}
if {$intruders == 0 && [llength $keepouts] == [llength $srams]} {
    pass halo "no cell inside the [llength $keepouts] halos, and no row inside them without a placement blockage"
}

# Return the length of a row's span that lies outside every keepout
proc open_length {box} {
    global keepouts
    set spans {}
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[overlaps $box $x1 $y1 $x2 $y2]} {
            lappend spans [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]
        }
    }
    set covered 0
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        set start [expr {max($start, $reach)}]
        if {$end > $start} {
            incr covered [expr {$end - $start}]
            set reach $end
        }
    }
    return [expr {[$box dx] - $covered}]
}

# Utilization of the rows outside the macros, their halos and the placement
# blockages: the partition starts at 53%, the top level's band at 55 to 60%,
# and neither exceeds 70% after placement. The top level's channel rows are
# left out, because they hold only buffers and diodes and would dilute the
# band's figure. The pins' edges span the band, the rows that no halo
# reaches into.
set row_area 0.0
set band_low [$die yMax]
set band_high [$die yMin]
foreach row $open {
    if {[string match channel_* [$row getName]]} {
        continue
    }
    set box [$row getBBox]
    set length [open_length $box]
    set row_area [expr {$row_area + double($length) * [$box dy]}]
    if {$length == [$box dx]} {
        set band_low [expr {min($band_low, [$box yMin])}]
        set band_high [expr {max($band_high, [$box yMax])}]
    }
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $cell_area / $row_area}]
puts [format "note utilization: %.0f um2 of rows outside the macros and halos, band from %s to %s um" \
    [expr {$row_area / pow([$block getDbUnitsPerMicron], 2)}] [um $band_low] [um $band_high]]
set placed_limit [expr {$outline ne "" ? $outline_placed_utilization : 70}]
if {$stage eq "floorplan" && $outline ne ""} {
    if {$utilization > $outline_floorplan_utilization} {
        fail utilization [format "%.1f%% at the floorplan, %s%% at most" $utilization $outline_floorplan_utilization]
    } else {
        pass utilization [format "%.1f%% at the floorplan" $utilization]
    }
} elseif {$stage eq "floorplan"} {
    lassign [expr {$level eq "channel" ? "51.5 54.5" : "55.0 60.0"}] lowest highest
    if {$utilization < $lowest || $utilization > $highest} {
        fail utilization [format "%.1f%% at the floorplan, %.1f to %.1f%% expected" $utilization $lowest $highest]
    } else {
        pass utilization [format "%.1f%% at the floorplan" $utilization]
    }
} elseif {$utilization > $placed_limit} {
    fail utilization [format "%.1f%% after placement, %s%% at most" $utilization $placed_limit]
} else {
    pass utilization [format "%.1f%% after placement" $utilization]
}

# Notch: the lower right corner of the top level, a third of the bounding
# box, blocked for placement and on every routing layer, without rows,
# cells or macros
if {$level eq "combiner" && $outline ne ""} {
    set notch_x [$die xMax]
    set notch_y [$die yMin]
} elseif {$level eq "combiner"} {
    set notch ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
            set notch $box
        }
    }
    if {$notch eq ""} {
        fail notch "no placement blockage in the lower right corner of the die"
        set notch_x [$die xMax]
        set notch_y [$die yMin]
    } else {
        set notch_x [$notch xMin]
        set notch_y [$notch yMax]
        set share [expr {100.0 * [$notch dx] * [$notch dy] / ([$die dx] * double([$die dy]))}]
        if {$share < 30.0 || $share > 40.0} {
            fail notch [format "the notch is %.1f%% of the bounding box, about a third expected" $share]
        } else {
            pass notch [format "the notch is %.1f%% of the bounding box, from (%s, 0) to the lower right corner" \
                $share [um $notch_x]]
        }
        set clearance [ord::microns_to_dbu 2.0]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set covered 0
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x + $clearance && [$box yMin] <= [$die yMin] \
                    && [$box xMax] >= [$die xMax] && [$box yMax] >= $notch_y - $clearance} {
                    set covered 1
                }
            }
            if {!$covered} {
                fail notch "[$layer getName] has no blockage over the notch"
            }
        }
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $notch_x [$die yMin] [$die xMax] $notch_y]} {
                fail notch "row [$row getName] lies in the notch"
            }
        }
        foreach inst [$block getInsts] {
            if {[$inst isPlaced] && [overlaps [$inst getBBox] $notch_x [$die yMin] [$die xMax] $notch_y]} {
                fail notch "[$inst getName] lies in the notch"
            }
        }
        pass notch "blockage on every routing layer checked, rows and instances kept out"
    }
}

# Outline of a derivative: a rectangle within its area goal, no placement
# blockage or routing obstruction over a corner of the die, as the L's
# notch had
if {$outline ne ""} {
    set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
    if {$area > $outline_area_um2} {
        fail die [format "%.0f um2, %s um2 at most" $area $outline_area_um2]
    }
    set corners [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
        [list [$die xMin] [$die yMax]] [list [$die xMax] [$die yMax]]]
    set shapes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend shapes [list "placement blockage" [$blockage getBBox]]
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend shapes [list "[[$box getTechLayer] getName] obstruction" $box]
    }
    foreach shape $shapes {
        lassign $shape kind box
        foreach corner $corners {
            lassign $corner x y
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                fail die "$kind from ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])\
                    covers the corner ([um $x], [um $y])"
            }
        }
    }
    if {![info exists reported(die)]} {
        pass die [format "%s x %s um, %.0f um2, a rectangle with no blockage at a corner" \
            [um [$die dx]] [um [$die dy]] $area]
    }

    # Partitions in a row on the ADC edge, with channels of at most the
    # limit between them and at both die edges
    set channel_limit [ord::microns_to_dbu $outline_channel_um]
    set in_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    if {[llength $in_row] != $outline_partitions} {
        fail row "[llength $in_row] partitions, $outline_partitions expected"
    }
    set left [$die xMin]
    set previous "the left die edge"
    set widths {}
    foreach inst $in_row {
        set box [$inst getBBox]
        if {[$box yMin] != [$die yMin]} {
            fail row "[$inst getName] stands at y [um [$box yMin]] um, not on the ADC edge"
        }
        if {[$inst getOrient] ne $outline_partition_orient} {
            fail row "[$inst getName] is [$inst getOrient], $outline_partition_orient expected"
        }
        set gap [expr {[$box xMin] - $left}]
        if {$gap < 0 || $gap > $channel_limit} {
            fail row "the channel from $previous to [$inst getName] is [um $gap] um, $outline_channel_um um at most"
        }
        lappend widths [um $gap]
        set left [$box xMax]
        set previous [$inst getName]
    }
    set gap [expr {[$die xMax] - $left}]
    if {$gap < 0 || $gap > $channel_limit} {
        fail row "the channel from $previous to the right die edge is [um $gap] um, $outline_channel_um um at most"
    }
    lappend widths [um $gap]
    if {![info exists reported(row)]} {
        pass row "[llength $in_row] partitions $outline_partition_orient on the ADC edge, channels [join $widths {, }] um"
    }

    # SRAMs on the phase edge, with their signal pins on the edge that faces
    # the band below them
    set band_top [$die yMin]
    foreach row [$block getRows] {
        if {[string match band_* [$row getName]]} {
            set band_top [expr {max($band_top, [[$row getBBox] yMax])}]
        }
    }
    if {[llength $srams] != $outline_srams} {
        fail facing "[llength $srams] SRAMs, $outline_srams expected"
    }
    foreach inst $srams {
        set box [$inst getBBox]
        set pins_y {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend pins_y [[$iterm getBBox] yCenter]
            }
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set below [llength [lmap y $pins_y {expr {$y < $middle ? $y : [continue]}}]]
        if {[llength $pins_y] == 0 || $below != [llength $pins_y]} {
            fail facing "[$inst getName] has $below of [llength $pins_y] signal pins on its lower half, which faces the band"
        } elseif {[$box yMax] != [$die yMax]} {
            fail facing "[$inst getName] ends at y [um [$box yMax]] um, not on the phase edge"
        } elseif {$band_top == [$die yMin] || $band_top > [$box yMin]} {
            fail facing "[$inst getName] starts at y [um [$box yMin]] um, below the band's top at [um $band_top] um"
        } else {
            pass facing "[$inst getName] on the phase edge, [llength $pins_y] pins facing the band at [um $band_top] um"
        }
    }

    # No row or standard cell over a partition
    foreach inst $partitions {
        set box [$inst getBBox]
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                fail keepout "row [$row getName] lies over [$inst getName]"
            }
        }
        foreach cell $cells {
            if {[$cell isPlaced] && [overlaps [$cell getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                fail keepout "[$cell getName] lies over [$inst getName]"
            }
        }
    }
    if {![info exists reported(keepout)]} {
        pass keepout "no row or cell over the [llength $partitions] partitions"
    }
}

# Channels: each side of a partition faces a plain channel of at most 40 um,
# or the die's top or bottom edge. Every edge with pins faces a channel of
# at least 10 um or the notch, so that its wires have a way out (R9).
proc facing_gap {inst side} {
    global block die srams partitions notch_x notch_y open
    set box [$inst getBBox]
    set obstacles {}
    foreach other [concat $srams $partitions] {
        if {$other ne $inst} {
            set next [$other getBBox]
            lappend obstacles [list macro [$next xMin] [$next yMin] [$next xMax] [$next yMax]]
        }
    }
    foreach row $open {
        set next [$row getBBox]
        lappend obstacles [list rows [$next xMin] [$next yMin] [$next xMax] [$next yMax]]
    }
    lappend obstacles [list notch $notch_x [$die yMin] [$die xMax] $notch_y]
    switch $side {
        left {set best [list die [expr {[$box xMin] - [$die xMin]}]]}
        right {set best [list die [expr {[$die xMax] - [$box xMax]}]]}
        bottom {set best [list die [expr {[$box yMin] - [$die yMin]}]]}
        top {set best [list die [expr {[$die yMax] - [$box yMax]}]]}
    }
    foreach obstacle $obstacles {
        lassign $obstacle kind x1 y1 x2 y2
        if {$x2 <= $x1 || $y2 <= $y1} {
            continue
        }
        set across [expr {$y1 < [$box yMax] && $y2 > [$box yMin]}]
        set upright [expr {$x1 < [$box xMax] && $x2 > [$box xMin]}]
        switch $side {
            left {set gap [expr {$across ? [$box xMin] - $x2 : -1}]}
            right {set gap [expr {$across ? $x1 - [$box xMax] : -1}]}
            bottom {set gap [expr {$upright ? [$box yMin] - $y2 : -1}]}
            top {set gap [expr {$upright ? $y1 - [$box yMax] : -1}]}
        }
        if {$gap >= 0 && $gap < [lindex $best 1]} {
            set best [list $kind $gap]
        }
    }
    return $best
}
if {$level eq "combiner"} {
    set channel_limit [ord::microns_to_dbu 40.0]
    set channel_least [ord::microns_to_dbu 10.0]
    foreach inst $partitions {
        set name [$inst getName]
        set box [$inst getBBox]
        set pin_sides {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            foreach side {left right bottom top} edge [list [expr {[$pin xMin] == [$box xMin]}] \
                [expr {[$pin xMax] == [$box xMax]}] [expr {[$pin yMin] == [$box yMin]}] [expr {[$pin yMax] == [$box yMax]}]] {
                if {$edge && [lsearch $pin_sides $side] < 0} {
                    lappend pin_sides $side
                }
            }
        }
        foreach side {left right bottom top} {
            lassign [facing_gap $inst $side] kind gap
            set upright [expr {$side in {bottom top}}]
            if {$kind ne "die" || !$upright} {
                if {$gap > $channel_limit + 1} {
                    fail channels "$name's $side edge faces a gap of [um $gap] um to the $kind, 40 um at most"
                }
            }
            if {[lsearch $pin_sides $side] >= 0 && $kind ne "notch" && $gap < $channel_least} {
                fail edges "$name has pins on its $side edge, which faces the $kind at [um $gap] um, no channel or notch"
            } elseif {[lsearch $pin_sides $side] >= 0} {
                pass edges "$name's pins on its $side edge face a channel of [um $gap] um to the $kind"
            }
        }
    }
    if {![info exists reported(channels)]} {
        pass channels "every channel beside a partition is at most 40 um wide"
    }
}

# Pins: each port on its edge, or noted while the flow has yet to place it
proc port_side {name} {
    global level outline outline_pin_edges
    if {$outline ne ""} {
        foreach {pattern side} $outline_pin_edges {
            if {[regexp $pattern $name]} {
                return $side
            }
        }
        return none
    }
    if {$level eq "channel"} {
        return [expr {[regexp {^(adc_data|adc_start|clk)} $name] ? "right" : "left"}]
    }
    if {[regexp {^phase_} $name]} {
        return top
    } elseif {[regexp {^(adc0_|clk$)} $name]} {
        return notch_vertical
    } elseif {[regexp {^adc[1-3]_} $name]} {
        return notch_horizontal
    }
    return left
}
proc on_side {box side} {
    global level die band_low band_high notch_x notch_y
    switch $side {
        right {expr {[$box xMax] == [$die xMax] && [$box yMin] >= $band_low && [$box yMax] <= $band_high}}
        left {
            if {$level eq "channel"} {
                expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_low && [$box yMax] <= $band_high}
            } else {
                expr {[$box xMin] == [$die xMin]}
            }
        }
        top {expr {[$box yMax] == [$die yMax]}}
        bottom {expr {[$box yMin] == [$die yMin]}}
        notch_vertical {expr {[$box xMax] == $notch_x && [$box yMax] <= $notch_y}}
        notch_horizontal {expr {[$box yMin] == $notch_y && [$box xMin] >= $notch_x}}
    }
}
set top_layer_name [expr {$level eq "channel" ? "TopMetal1" : "TopMetal2"}]
if {$outline ne ""} {
    set top_layer_name $outline_top_layer
}
set top_level [[$tech findLayer $top_layer_name] getRoutingLevel]
set unplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_layer_name} {
                    fail layers "supply pin $name on [[$box getTechLayer] getName], $top_layer_name expected"
                }
            }
        }
        continue
    }
    set side [port_side $name]
    if {$side eq "none"} {
        fail pins "$name has no edge in the outline targets"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        if {$stage eq "floorplan"} {
            incr unplaced
        } else {
            fail pins "$name has no placed pin"
        }
        continue
    }
    incr checked
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            if {![on_side $box $side]} {
                fail pins "$name at ([um [$box xMin]], [um [$box yMin]]) is not on the $side edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail layers "$name on [[$box getTechLayer] getName], above $top_layer_name"
            }
        }
    }
}
pass pins "$checked ports checked against their edges"
if {$unplaced > 0} {
    puts "note pins: $unplaced ports are placed after the floorplan"
}

# Layers: routing ends at the level's top layer, and every supply wire stays
# inside the die and below that layer
set highest [$block getMaxRoutingLayer]
if {$highest > $top_level} {
    fail layers "the routing layers reach level $highest, above $top_layer_name"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail layers "[$net getName] has a wire on [$layer getName]"
            }
            if {[$wire xMin] < [$die xMin] || [$wire yMin] < [$die yMin] || [$wire xMax] > [$die xMax] \
                || [$wire yMax] > [$die yMax]} {
                fail outline "[$net getName] has a wire from ([um [$wire xMin]], [um [$wire yMin]]) to\
                    ([um [$wire xMax]], [um [$wire yMax]]) outside the die"
            }
        }
    }
}
if {$highest < 0} {
    puts "note layers: the routing layers are set after the floorplan"
} else {
    pass layers "routing levels [$block getMinRoutingLayer] to $highest, $top_layer_name is level $top_level"
}
if {![info exists reported(outline)]} {
    pass outline "every supply wire lies inside the die"
}

# Scan: every flop is a scan flop, scan_en reaches each enable through
# buffers and an even number of inverters
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}
proc is_lockup {inst} {
    string match sg13g2_dllrq* [[$inst getMaster] getName]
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

# Chains: eight, each from scan_in[k] to scan_out[k] through chain k of
# every partition, every scan flop on one, with one change of clock domain
# at most and a lockup latch clocked by the launching domain at each change
set stitched 0
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "note chains: the scan flops are not stitched yet"
} else {
    set chained 0
    for {set k 0} {$k < 8} {incr k} {
        set bterm [$block findBTerm "scan_in\[$k\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set last ""
        set domain ""
        set changes 0
        set visited {}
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
                    lappend next [list flop $object]
                } elseif {$pin eq "D" && [is_lockup [$object getInst]]} {
                    lappend next [list latch $object]
                } elseif {[string match scan_in* $pin] && [$object getInst] in $partitions} {
                    lappend next [list partition $object]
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
                } elseif {[llength $visited] != [llength $partitions]} {
                    fail chains "chain $k passes [llength $visited] of [llength $partitions] partitions"
                } elseif {$changes > 1} {
                    fail chains "chain $k changes clock domain $changes times"
                } else {
                    pass chains "chain $k: $length flops from scan_in\[$k\] to scan_out\[$k\],\
                        [llength $visited] partitions, $changes domain changes"
                }
                break
            }
            lassign [lindex $next 0] kind iterm
            set inst [$iterm getInst]
            if {$kind eq "partition"} {
                if {[[$iterm getMTerm] getName] ne "scan_in\[$k\]" || $inst in $visited} {
                    fail chains "chain $k enters [$inst getName] at [[$iterm getMTerm] getName]"
                    break
                }
                lappend visited $inst
                set clock [clock_port [$inst findITerm clk]]
                set net [[$inst findITerm "scan_out\[$k\]"] getNet]
            } elseif {$kind eq "latch"} {
                set latch_clock [clock_port [$inst findITerm GATE_N]]
                if {$latch_clock ne $domain} {
                    fail chains "chain $k has the lockup latch [$inst getName] on '$latch_clock' behind a '$domain' flop"
                }
                set latched 1
                set net [[$inst findITerm Q] getNet]
                continue
            } else {
                set clock [clock_port [$inst findITerm CLK]]
                set last $inst
                incr length
                set net [[$inst findITerm Q] getNet]
            }
            if {$domain ne "" && $clock ne $domain} {
                incr changes
                if {![info exists latched]} {
                    fail chains "chain $k changes from $domain to $clock without a lockup latch"
                }
            }
            unset -nocomplain latched
            set domain $clock
            if {$length > [llength $flops]} {
                fail chains "chain $k loops"
                break
            }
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
