# SRAM steps of release 3.0, shared with the speed grade

# Put each SRAM output register under its output pin, in the two rows of
# the logic next to the SRAM, alternating between them because a scan flop
# is wider than the pins' pitch. Rows are those whose names match
# row_pattern. The buffers that placement put between a pin and its
# register are dropped, and each register's point is appended to the
# targets file for the check after legalization.
proc place_sram_registers {row_pattern} {
    global build sram
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows_low Inf
    set rows_high -Inf
    foreach row [$block getRows] {
        if {[string match $row_pattern [$row getName]]} {
            set rows_low [expr {min($rows_low, [[$row getBBox] yMin])}]
            set rows_high [expr {max($rows_high, [[$row getBBox] yMax])}]
        }
    }
    set targets [open $build/grade_targets.txt a]
    set registers 0
    set dropped 0
    foreach inst [instances_of_master $sram] {
        foreach iterm [$inst getITerms] {
            if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
                continue
            }
            set net [$iterm getNet]
            set buffers {}
            set register NULL
            while {$register eq "NULL"} {
                set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
                if {[llength $loads] != 1} {
                    flow_check_failed registers "[$inst getName]/A_DOUT\[$bit\] reaches [llength $loads] loads on [$net getName]"
                }
                set load [lindex $loads 0]
                set cell [$load getInst]
                if {[[$load getMTerm] getName] eq "D"} {
                    set register $cell
                } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [llength $buffers] < 4} {
                    lappend buffers $cell
                    set net [[$cell findITerm X] getNet]
                } else {
                    flow_check_failed registers "[$inst getName]/A_DOUT\[$bit\] reaches [$cell getName], not a register"
                }
            }

            # Drop the buffers before the register
            if {[llength $buffers] > 0} {
                set data [$register findITerm D]
                $data disconnect
                $data connect [$iterm getNet]
                foreach buffer $buffers {
                    set output_net [[$buffer findITerm X] getNet]
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $output_net
                    incr dropped
                }
            }

            # Take the rows on the side of the pin
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
            if {$pin_y >= $rows_high} {
                set y [expr {$rows_high - (1 + $bit % 2) * $row_height}]
            } else {
                set y [expr {$rows_low + ($bit % 2) * $row_height}]
            }
            $register setLocation $x $y
            puts $targets "[$register getName] $x $y"
            incr registers
        }
    }
    close $targets
    puts "placed $registers SRAM output registers under their pins and dropped $dropped buffers before them"
}

# Fix the SRAM output registers, named by pattern among the target points,
# where legalization put them, and stop if one moved more than 40 um from
# its pin
proc fix_sram_registers {pattern} {
    set block [ord::get_db_block]
    set registers {}
    dict for {name point} $::target_points {
        if {[string match $pattern $name]} {
            lappend registers $name
        }
    }
    lassign [displacement_of $pattern] largest gone
    if {[llength $registers] != 256 || $gone > 0 || $largest > 40.0} {
        flow_check_failed registers "[llength $registers] SRAM output registers, $gone removed, the farthest $largest um from its target"
    }
    foreach name $registers {
        [$block findInst $name] setPlacementStatus FIRM
    }
    puts [format "fixed 256 SRAM output registers, the farthest %.1f um from its target" $largest]
}

# Return a pin's mean rising core_clk arrival at the fast corner
proc fast_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene fast -digits 6 [get_pins $pin_name]]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_check_failed clocks "no rising core_clk arrival at $pin_name"
    }
    return [expr {($early + $late) / 2}]
}

# Clock each SRAM about as early as the registers that write it. The tree
# balances the SRAMs to the latest sinks, 0.3 ns after the write data
# registers at the fast corner, and with the kit update's delay cells barred
# their input hold then took about a thousand buffers at their pins. Each
# SRAM's clock pin moves up its branch of the tree while its arrival at the
# fast corner is later than the earliest of the write registers less
# 0.2 ns. The read path, the worst path of the level, gains as much, and
# the write and address paths have several nanoseconds to spare. The leaf
# nets are kept in ::sram_clock_leaves for remove_unloaded_clock_buffers.
proc clock_srams_early {write_registers} {
    global sram
    estimate_parasitics -placement
    set write_arrival Inf
    foreach register $write_registers {
        set write_arrival [expr {min($write_arrival, [fast_arrival [get_full_name $register]/CLK])}]
    }
    set ::sram_clock_leaves {}
    foreach inst [instances_of_master $sram] {
        set clock_pin [$inst findITerm A_CLK]
        set leaf [$clock_pin getNet]
        lappend ::sram_clock_leaves $leaf
        set net $leaf
        set levels 0
        while {[fast_arrival [$inst getName]/A_CLK] > $write_arrival - 0.2} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                break
            }
            set upper [[$driver findITerm A] getNet]
            if {[llength [$upper getITerms]] > 8} {
                break
            }
            $clock_pin disconnect
            $clock_pin connect $upper
            set net $upper
            incr levels
            estimate_parasitics -placement
        }
        puts [format "clocked %s from %s, %d levels above %s, at %.3f ns at the fast corner against the earliest write register's %.3f ns" \
            [$inst getName] [$net getName] $levels [$leaf getName] [fast_arrival [$inst getName]/A_CLK] $write_arrival]
    }
}

# Remove the clock buffers that the SRAMs' move up the tree left without a
# load, with their nets, once the global routes are final
proc remove_unloaded_clock_buffers {} {
    set removed 0
    foreach leaf $::sram_clock_leaves {
        while {[llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
            set driver [[net_driver $leaf] getInst]
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
            incr removed
            set leaf $input
        }
    }
    puts "removed $removed clock buffers left without a load"
}

# Repair load and slew once more with 60% in hand, or margin, on the routes
# that the detailed router will follow, with the nets in kept left alone. At
# sign-off two buffers that drive 1.1 and 1.4 mm of Metal5 between
# repeaters read 308 and 380 fF, over their limit of 300 fF, for 120 and
# 240 fF on the global routes.
proc repair_routed_load {kept {margin 60}} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    if {[llength $kept] > 0} {
        set_dont_touch $kept
    }
    repair_design -slew_margin $margin -cap_margin $margin
    if {[llength $kept] > 0} {
        unset_dont_touch $kept
    }
    detailed_placement
    global_route -end_incremental
    set ::route_overflow [report_route_overflow margin]
}
