# Scan flop swap and chain stitching

# Return the scan master that replaces a flop's master, or "" if none does
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^sg13g2_dfrbp} $name]} {
        return ""
    }
    return [[ord::get_db] findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
}

# Replace every flop by its scan twin under the same name, scan enable connected
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    puts "swapped $swapped flops for scan flops"
    return $swapped
}

# Return the net on a pin, made if the pin has none
proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set name "[$inst getName]_[[$iterm getMTerm] getName]_scan"
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Return the net on a port, made if the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# True for a synchronizer's first stage: a flop whose data input is a
# constant, from a tie cell directly or through buffers, and whose output
# reaches another flop's data input, directly or through buffers. A flop
# that holds a constant for logic (a register bit read as 0) is none.
proc is_first_sync_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match *tie* $master]} {
            break
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "D" && [$load findITerm CLK] ne "NULL"} {
                return 1
            }
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    return 0
}

# Remove a net that nothing reads, with the tie cells, buffers and inverters
# that drove it alone; return 1 if it was removed
proc remove_unread_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] || ![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} {
            return 0
        }
        lappend drivers $inst
    }
    set inputs {}
    foreach inst $drivers {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread_net $input
    }
    return 1
}

# Drive a port from a net. The net that held the port before (the tie-off of
# synthesis) is removed if nothing else reads it, and renamed otherwise,
# because the netlist writer renames a net that has a port's name while the
# parasitics keep it, and the two views would then disagree.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [remove_unread_net $old]} {
        return
    }
    if {[$old getName] eq $name} {
        $old rename "[string map {\[ _ \] {}} $name]_tied"
    }
}

# Return the clock port that reaches a pin through buffers, inverters and
# clock gates, or "" if none does
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Put a lockup latch behind a flop: transparent while the flop's clock is
# low, so that the next domain takes the value half a period late
proc add_lockup_latch {name flop clock_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set location [$flop getLocation]
    foreach inst [list $latch $tie] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$block findBTerm $clock_port] getNet]
    [$latch findITerm D] connect [pin_net [$flop findITerm Q]]
    return $latch
}

# Order a strip of flops along its path: "loop" runs out along the lower
# half and back along the upper half, so that both ends lie at the left;
# "leftward" runs from the right end to the left end
proc order_strip {strip path} {
    if {$path eq "leftward"} {
        set ordered [lsort -integer -decreasing -index 1 $strip]
    } else {
        set half [expr {[llength $strip] / 2}]
        set ordered [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
    }
    return [lmap flop $ordered {lindex $flop 0}]
}

# Order the scan flops into chains by place and connect them port to port.
# The flops of each clock domain are cut into one horizontal strip a chain,
# and each chain takes its strip of every domain in the order given, so that
# it changes domain once at most between two domains. A lockup latch stands
# at each change.
proc stitch_scan_chains {count in_port out_port domains path} {
    foreach domain $domains {
        set flops($domain) {}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set domain [clock_port [$inst findITerm CLK]]
        if {[lsearch -exact $domains $domain] < 0} {
            error "[$inst getName] is clocked from '$domain', which is none of the scan domains $domains"
        }
        set box [$inst getBBox]
        lappend flops($domain) [list $inst [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
    }
    foreach domain $domains {
        set flops($domain) [lsort -integer -index 2 $flops($domain)]
        puts "scan domain $domain: [llength $flops($domain)] flops"
    }

    for {set k 0} {$k < $count} {incr k} {
        set chain {}
        set domain_of {}
        foreach domain $domains {
            set total [llength $flops($domain)]
            set strip [lrange $flops($domain) [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
            foreach inst [order_strip $strip $path] {
                lappend chain $inst
                lappend domain_of $domain
            }
        }

        # End every domain's run on a flop that is no synchronizer's first
        # stage, because the run's last flop drives a lockup latch or the
        # scan output, which scan_en does not hold off as it does a scan input
        set start 0
        for {set end 0} {$end < [llength $chain]} {incr end} {
            if {$end + 1 < [llength $chain] && [lindex $domain_of [expr {$end + 1}]] eq [lindex $domain_of $end]} {
                continue
            }
            for {set last $end} {$last > $start} {incr last -1} {
                if {![is_first_sync_stage [lindex $chain $last]]} {
                    break
                }
            }
            if {$last < $end} {
                set chain [linsert [lreplace $chain $last $last] $end [lindex $chain $last]]
            }
            set start [expr {$end + 1}]
        }

        set net [port_net "$in_port\[$k\]"]
        set previous ""
        set latches 0
        foreach inst $chain domain $domain_of {
            if {$previous ne "" && $domain ne $previous_domain} {
                set latch [add_lockup_latch scan_lockup_$k $previous $previous_domain]
                set net [pin_net [$latch findITerm Q]]
                incr latches
            }
            [$inst findITerm SCD] connect $net
            set net [pin_net [$inst findITerm Q]]
            set previous $inst
            set previous_domain $domain
        }
        drive_port "$out_port\[$k\]" $net
        puts "scan chain $k: [llength $chain] flops, $latches lockup latches"
    }
}
