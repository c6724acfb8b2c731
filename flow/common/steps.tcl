# Repair, fill, route and extraction steps of both levels

# Read the constraints again once the clock tree is built, so that the port
# budgets count from the mean clock arrival at the registers
proc constrain_with_tree {} {
    global sdc
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Read a stage after the clock tree, with its constraints
proc load_stage_with_tree {name} {
    load_stage $name
    constrain_with_tree
}

# Repair slew, load and fanout, with a margin in percent of each limit, then
# setup, leaving the given nets as they are
proc repair_setup {{kept {}} {margin 0}} {
    if {[llength $kept] > 0} {
        set_dont_touch $kept
    }
    repair_design -slew_margin $margin -cap_margin $margin
    repair_timing -setup
    if {[llength $kept] > 0} {
        unset_dont_touch $kept
    }
}

# Repair hold at every loaded corner. The inputs of the blocks given by
# master and clock pin (the SRAMs and, at the top level, the partitions) get
# 0.1 ns more hold uncertainty meanwhile, because their hold times (about
# 1 ns at an SRAM at the slow corner) move most with the wires still to
# come.
proc repair_hold {{blocks {}}} {
    global sram
    set clock_pins {}
    dict for {master pin} [dict merge [dict create $sram A_CLK] $blocks] {
        lappend clock_pins {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] \
            -filter "name == $pin"]
    }
    set_clock_uncertainty -hold 0.15 $clock_pins
    repair_timing -hold -hold_margin 0.05
    unset_clock_uncertainty -hold $clock_pins
}

# Read the global route's congestion report, which the router writes only
# when some gcell edge is over its adjusted capacity, and print and keep
# the overflow figure: tracks over capacity and the gcell edges they are on
proc report_route_overflow {name} {
    global build
    set tracks 0
    set edges 0
    set report $build/route.congestion.rpt
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {congestion:(\d+)} $line -> over]} {
                incr tracks $over
                incr edges
            }
        }
        close $channel
    }
    set summary [open $build/route.overflow.txt a]
    puts $summary "overflow_${name}_tracks $tracks"
    puts $summary "overflow_${name}_edges $edges"
    close $summary
    puts "global route overflow after the $name route: $tracks tracks on $edges gcell edges"
    return $tracks
}

# Check the placement and connect the supplies of the cells that a step
# added
proc check_cells {} {
    check_placement -verbose
    global_connect
    check_supplies
}

# Estimate the wires of a finished stage from the placement or the global
# routes, then report and save it
proc close_stage {name wires} {
    estimate_parasitics -$wires
    report_stage $name
    save_stage $name
}

# Run rows over every part of the core that has none, outside a box given
# in database units, each gap under a placement blockage, so that the rows
# span the core and its utilization counts the macros. They come once
# placement and repair are done: the grid would lay rails along them that
# no stripe reaches, and the repair takes a blocked row beside an SRAM's
# pins for a full one and stops giving the pins their own tie cells. The
# rows of a gap share one blockage while the gap keeps its width.
proc fill_core_with_rows {{excluded {}}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row_pitch [$site getHeight]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend taken([expr {([$box yMin] - [$core yMin]) / $row_pitch}]) [list [$box xMin] [$box xMax]]
    }
    set row_count [expr {[$core dy] / $row_pitch}]
    set open_gaps [dict create]
    set added 0
    for {set index 0} {$index <= $row_count} {incr index} {
        set gaps {}
        set y [expr {[$core yMin] + $index * $row_pitch}]
        if {$index < $row_count} {
            set spans [expr {[info exists taken($index)] ? $taken($index) : {}}]
            if {[llength $excluded] == 4 && $y < [lindex $excluded 3] && $y + $row_pitch > [lindex $excluded 1]} {
                lappend spans [list [lindex $excluded 0] [lindex $excluded 2]]
            }
            set x [$core xMin]
            foreach span [lsort -integer -index 0 $spans] {
                if {[lindex $span 0] > $x} {
                    lappend gaps [list $x [lindex $span 0]]
                }
                set x [expr {max($x, [lindex $span 1])}]
            }
            if {$x < [$core xMax]} {
                lappend gaps [list $x [$core xMax]]
            }
        }
        foreach gap $gaps {
            lassign $gap start end
            set orient [expr {(($y - [$core yMin]) / $row_pitch) % 2 ? "MX" : "R0"}]
            odb::dbRow_create $block blocked_row_$added $site $start $y $orient HORIZONTAL \
                [expr {($end - $start) / [$site getWidth]}] [$site getWidth]
            incr added
        }
        set next [dict create]
        foreach gap $gaps {
            dict set next $gap [expr {[dict exists $open_gaps $gap] ? [dict get $open_gaps $gap] : $y}]
        }
        dict for {gap first} $open_gaps {
            if {![dict exists $next $gap]} {
                odb::dbBlockage_create $block [lindex $gap 0] $first [lindex $gap 1] $y
            }
        }
        set open_gaps $next
    }
    puts "added $added rows under placement blockages"
}

# Fill the rows, route in detail, save the stage with its netlist, then
# extract and time every corner
proc finish_layout {} {
    global build platform corners

    # Fill with fill cells alone: the decap cells break the Metal1 spacing
    # rule M1.b
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_supplies

    detailed_route -output_drc $build/final.drc.rpt -verbose 1
    check_antennas -verbose
    check_placement -verbose

    # Save before extraction, which drops the router's patches
    save_stage final
    write_verilog $build/final.v

    # Extract once and read the result into each corner: the rules hold one
    # model, and extraction alone annotates the corners unevenly in a
    # session that holds two. On the kit update each corner is extracted
    # with the rules of its own RC corner, and final.spef is the slow one.
    if {$::kit_update eq ""} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/final.spef
        foreach corner $corners {
            read_spef -corner $corner $build/final.spef
        }
    } else {
        foreach corner $corners {
            extract_parasitics -ext_model_file [extraction_rules $corner]
            write_spef $build/final_$corner.spef
            read_spef -corner $corner $build/final_$corner.spef
        }
        file copy -force $build/final_[lindex $corners 0].spef $build/final.spef
    }
    report_stage final
}
