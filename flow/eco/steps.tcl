# Kit-update ECO steps of both levels

set kit build/kit

# Read the banned masters and bar them from every repair
proc bar_banned_cells {} {
    global kit
    set channel [open $kit/banned.txt]
    set banned [split [string trim [read $channel]] \n]
    close $channel
    set_dont_use $banned
    puts "barred [llength $banned] banned masters: [join $banned {, }]"
    return $banned
}

# Time one mode: read its constraints in place of the present ones, after
# the clock tree
proc use_mode {mode_sdc} {
    delete_clock [all_clocks]
    set ::clock_tree_built 1
    read_constraints $mode_sdc
    set_propagated_clock [all_clocks]
}

# Return the instances of one master, in name order
proc instances_of_master {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Extract the routed wires with one corner's rules and read them into that
# corner, so that each corner sees its own rules
proc extract_corners {spef_prefix} {
    global kit corners
    set rules [dict create slow max typ nom fast min]
    foreach corner $corners {
        extract_parasitics -ext_model_file $kit/rcx.[dict get $rules $corner].rules
        write_spef ${spef_prefix}_$corner.spef
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
}

# Write setup and hold of every loaded corner for one mode
proc report_mode {name mode} {
    global build corners
    set summary [open $build/$name.summary.txt a]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            puts $summary [format "%s_%s_%s_wns_ns %.3f" $check $mode $corner [sta::worst_slack -$delay -corner $corner]]
            puts $summary [format "%s_%s_%s_tns_ns %.3f" $check $mode $corner \
                [sta::total_negative_slack -$delay -corner $corner]]
        }
    }
    close $summary
    report_checks -path_delay min -group_path_count 5 -digits 3 > $build/$name.hold_$mode.rpt
    report_checks -path_delay max -group_path_count 5 -digits 3 > $build/$name.setup_$mode.rpt
    puts "timed $mode mode: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
}

# Split each five-input AOI into a four-input AOI, which keeps the old name
# and place, and a NOR with an inverted input that drives the old output.
# Y = !((A1 & A2) | (B1 & B2) | C1) = !C1 & !((A1 & A2) | (B1 & B2)).
proc split_aoi221 {} {
    set block [ord::get_db_block]
    set aoi_master [[ord::get_db] findMaster sg13g2_a22oi_1]
    set nor_master [[ord::get_db] findMaster sg13g2_nor2b_1]
    set added {}
    foreach old [instances_of_master sg13g2_a221oi_1] {
        set name [$old getName]
        set location [$old getLocation]
        set orient [$old getOrient]
        set nets [dict create]
        foreach iterm [$old getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $old

        set aoi [odb::dbInst_create $block $aoi_master $name]
        set nor [odb::dbInst_create $block $nor_master ${name}_nor]
        set middle [odb::dbNet_create $block ${name}_n]
        foreach pin {A1 A2 B1 B2} {
            [$aoi findITerm $pin] connect [dict get $nets $pin]
        }
        [$aoi findITerm Y] connect $middle
        [$nor findITerm A] connect [dict get $nets C1]
        [$nor findITerm B_N] connect $middle
        [$nor findITerm Y] connect [dict get $nets Y]

        $aoi setOrient $orient
        $aoi setLocation {*}$location
        $aoi setPlacementStatus PLACED
        $nor setOrient $orient
        $nor setLocation [expr {[lindex $location 0] + [$aoi_master getWidth]}] [lindex $location 1]
        $nor setPlacementStatus PLACED
        lappend added $nor
    }
    puts "split [llength $added] sg13g2_a221oi_1 into sg13g2_a22oi_1 and sg13g2_nor2b_1"
    return $added
}

# Swap each delay gate in place for the smallest buffer, which has the same
# pins and fits in its site
proc swap_delay_gates {} {
    set buffer [[ord::get_db] findMaster sg13g2_buf_1]
    set swapped 0
    foreach master_name {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        foreach inst [instances_of_master $master_name] {
            if {![$inst swapMaster $buffer]} {
                error "could not swap [$inst getName] for sg13g2_buf_1"
            }
            incr swapped
        }
    }
    puts "swapped $swapped delay gates for sg13g2_buf_1"
}

# Note every instance's master and place
proc snapshot_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

# Keep the repairs from resizing, removing or moving a cell of the frozen
# layout. A larger cell would have to move, and the repairs also move cells
# along late paths, so they buffer instead and legalization moves only new
# cells. The four-input AOIs that took the old cells' names and places count
# as frozen.
proc hold_frozen_cells {frozen held} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen $name]} {
            continue
        }
        set status [lindex [dict get $frozen $name] 2]
        if {$status ni {PLACED LOCKED}} {
            continue
        }
        $inst setDoNotTouch $held
        $inst setPlacementStatus [expr {$held ? "LOCKED" : $status}]
        incr count
    }
    puts "[expr {$held ? "held" : "released"}] $count cells of the frozen layout"
}

# Legalize the new cells, destroy the wires of every net whose cells are new
# or moved since the snapshot, and route those nets again
proc route_changes {before before_nets drc_report} {
    detailed_placement
    destroy_wires [changed_nets $before $before_nets]
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
}

# Return the signal nets of every cell that is new, resized or moved since
# the snapshot, and of every net that is new
proc changed_nets {frozen frozen_nets} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $frozen $name]} {
            lassign [dict get $frozen $name] master location
            if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $frozen_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Return the names of all nets
proc net_names {} {
    set names [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set names [$net getName] 1
    }
    return $names
}

# Take the wires off the given nets, so that the router lays them anew
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "destroyed the wires of $count nets"
}
