# Procedures of the speed grade's own steps, shared by both levels
#
# The grade designs in what releases 1.1 and 1.2 added by ECO: local tie
# cells, the output register's own reset branch and spare cells. The steps
# reuse the ECOs' procedures for nets, trees, ties and spare groups.

if {[info commands add_spare_group] eq ""} {
    source flow/eco/steps.tcl
    source flow/eco/metal_steps.tcl
    source flow/eco/base_steps.tcl
}
if {[info commands place_sram_registers] eq ""} {
    source flow/rect/steps.tcl
}

# The kit's fanout limit, which tie nets keep, and the gates of a spare
# group: their inputs are tied low by the group's own tie cells
set ::grade_fanout_limit 8
set ::grade_spare_gates $::spare_gates

# Return the output pin of a cell
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Replace every tie net, with the buffers that the repairs put behind it,
# by local tie cells, each for at most the fanout limit of loads in a 40 um
# bin, placed at their loads' centroid, and keep the new nets from later
# repairs. A buffer of a port stays, as a load of a local tie, and a net
# that drives a port keeps its tie cell for the port alone. The spares' own
# ties stay as they are. Returns the number of tie cells added.
proc localize_ties {} {
    set block [ord::get_db_block]
    set bin [ord::microns_to_dbu 40]
    set added 0
    foreach {master pin_name kind} {sg13g2_tiehi L_HI high sg13g2_tielo L_LO low} {
        set pins {}
        set removed_ties 0
        set removed_buffers 0
        foreach inst [instances_of_master $master] {
            if {[string match spare_* [$inst getName]]} {
                continue
            }
            set root [[output_pin $inst] getNet]
            if {$root eq "NULL"} {
                continue
            }
            set queue [list $root]
            set buffers {}
            while {[llength $queue] > 0} {
                set net [lindex $queue 0]
                set queue [lrange $queue 1 end]
                foreach iterm [net_loads $net] {
                    set load [$iterm getInst]
                    if {[is_buffer $load] && ![drives_port $load] && [[$iterm getMTerm] getName] eq "A"} {
                        lappend queue [[output_pin $load] getNet]
                        lappend buffers $load
                    } else {
                        $iterm disconnect
                        lappend pins $iterm
                    }
                }
            }
            foreach buffer $buffers {
                set output [[output_pin $buffer] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr removed_buffers
            }
            if {[llength [$root getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $root
                incr removed_ties
            }
        }
        # Tie each of the SRAMs' pins on its own: in 40 um bins their tie nets
        # ran along the SRAMs' pin rows and crowded the band's edge gcells
        set block_pins [lmap pin $pins {expr {[[[$pin getInst] getMaster] isBlock] ? $pin : [continue]}}]
        set cell_pins [lmap pin $pins {expr {[[[$pin getInst] getMaster] isBlock] ? [continue] : $pin}}]
        set groups [concat [lmap pin $block_pins {list $pin}] \
            [tie_groups $cell_pins $bin $::grade_fanout_limit]]
        set index 0
        foreach group $groups {
            lassign [centroid $group] x y
            set name tie_${kind}_$index
            while {[$block findInst $name] ne "NULL"} {
                set name tie_${kind}_[incr index]
            }
            set tie [add_cell $name $master $x $y]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $pin_name] connect $net
            foreach pin $group {
                $pin connect $net
            }
            $net setDoNotTouch 1
            incr index
            incr added
        }
        puts "tie $kind: $removed_ties tie cells and $removed_buffers buffers behind them for [llength $pins] loads\
            replaced by local tie cells"
    }
    return $added
}

# Add spare groups at the given points, name x y each, and keep them from
# every repair. Returns the spare cells.
proc add_spares {points} {
    set spares {}
    foreach {name x y} $points {
        lappend spares {*}[add_spare_group spare_$name $x $y $::grade_spare_gates $::grade_fanout_limit]
    }
    foreach inst $spares {
        $inst setDoNotTouch 1
        if {[string match *_tie_* [$inst getName]]} {
            [[output_pin $inst] getNet] setDoNotTouch 1
        }
    }
    puts "added [expr {[llength $points] / 3}] spare groups of [llength $spares] cells"
    return $spares
}

# Return grid points over the rows whose names match a pattern, or over all
# rows: columns across and rows up, each at the centre of its share
proc grid_points {prefix columns rows {pattern *}} {
    set boxes [lmap row [[ord::get_db_block] getRows] {
        expr {[string match $pattern [$row getName]] ? [$row getBBox] : [continue]}
    }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            lappend points ${prefix}x${column}_y$row [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        }
    }
    return $points
}

# Return the spare cells, by their names
proc spare_cells {} {
    return [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match spare_* [$inst getName]] ? $inst : [continue]}
    }]
}

# Return the largest distance of the new cells whose names match a pattern
# from their target points, in microns, and how many of them the repairs
# have removed since (a tie cell whose loads a neighbour serves)
proc displacement_of {pattern} {
    set largest 0
    set gone 0
    dict for {name point} $::target_points {
        if {![string match $pattern $name]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            incr gone
            continue
        }
        lassign [$inst getLocation] x y
        lassign $point target_x target_y
        set largest [expr {max($largest, abs($x - $target_x) + abs($y - $target_y))}]
    }
    return [list [ord::dbu_to_microns $largest] $gone]
}

# Fix the spares where legalization put them, and stop if it took a spare
# or a tie cell more than 40 um from its target point, or a spare is gone
proc fix_spares {} {
    set limit 40.0
    foreach {kind pattern} {tie tie_* spare spare_*} {
        lassign [displacement_of $pattern] largest gone
        if {$kind eq "spare" && $gone > 0} {
            flow_check_failed spares "$gone spare cells are gone"
        }
        puts [format "flow check displacement: %s cells at most %.1f um from their targets, %d removed by the repairs" \
            $kind $largest $gone]
        if {$largest > $limit} {
            flow_check_failed displacement "a $kind cell is $largest um from its target, over $limit um"
        }
    }
    set spares [spare_cells]
    foreach inst $spares {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    puts "fixed [llength $spares] spare cells"
}

# Stop on a tie net over the fanout limit or with a buffer other than a
# port's, on spares that are missing, moved off FIRM or free to change, and
# print the counts
proc check_ties_and_spares {expected_spares} {
    set ties 0
    foreach inst [concat [instances_of_master sg13g2_tiehi] [instances_of_master sg13g2_tielo]] {
        set pin [output_pin $inst]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        set buffers [llength [lmap iterm [net_loads $net] {
            set load [$iterm getInst]
            expr {[is_buffer $load] && ![drives_port $load] && ![string match spare_* [$load getName]] ? 1 : [continue]}
        }]]
        if {[net_fanout $net] > $::grade_fanout_limit || $buffers > 0} {
            flow_check_failed ties "[$net getName] has [net_fanout $net] loads and $buffers buffers"
        }
        incr ties
    }
    puts "flow check ties: $ties tie nets within $::grade_fanout_limit loads and without buffers but ports'"
    set spares [spare_cells]
    set loose [lmap inst $spares {expr {[$inst getPlacementStatus] eq "FIRM" && [$inst isDoNotTouch] ? [continue] : [$inst getName]}}]
    if {[llength $spares] != $expected_spares || [llength $loose] > 0} {
        flow_check_failed spares "[llength $spares] spare cells, expected $expected_spares, [llength $loose] not fixed: [lrange $loose 0 4]"
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    puts [format "flow check spares: %d spare cells fixed, %.1f%% of %d standard cells" [llength $spares] \
        [expr {100.0 * [llength $spares] / $cells}] $cells]
}

# Stop if the global route left overflow for the detailed router
proc check_route_overflow {} {
    if {$::route_overflow > 0} {
        flow_check_failed routing "the global route ends with $::route_overflow tracks of overflow"
    }
    puts "flow check routing: the global route ends without overflow"
}

# Place every signal pin where a released layout's DEF has it: same layer,
# shape and place. Stops on a pin that the DEF lacks.
proc place_pins_from_def {def_file} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
        flow_check_failed pins "no PINS section in $def_file"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set shapes [dict create]
    foreach entry [regexp -all -inline {\- \S+ \+ NET [^;]*;} $pins] {
        if {[string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
            $entry -> name layer x1 y1 x2 y2 x y orient]} {
            flow_check_failed pins "unparsed pin in $def_file: [string range $entry 0 80]"
        }
        switch $orient {
            N { set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
            S { set box [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]] }
            W { set box [list [expr {$x - $y2}] [expr {$y + $x1}] [expr {$x - $y1}] [expr {$y + $x2}]] }
            E { set box [list [expr {$x + $y1}] [expr {$y - $x2}] [expr {$x + $y2}] [expr {$y - $x1}]] }
            default { flow_check_failed pins "pin $name of $def_file has orientation $orient" }
        }
        dict set shapes $name [list $layer $box]
    }
    set placed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $shapes $name]} {
            flow_check_failed pins "$def_file has no pin $name"
        }
        lassign [dict get $shapes $name] layer box
        lassign $box left bottom right top
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]] \
            -pin_size [list [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}]]
        incr placed
    }
    puts "placed $placed pins as in $def_file"
}
