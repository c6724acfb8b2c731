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

# True for a synchronizer's first stage: a flop whose data input is a constant
proc is_first_sync_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Drive a port from a net, removing the tie cell that held it
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} {
        return
    }
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set driver [lindex [$old getITerms] 0]
        if {[string match *tie* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
}

# Order the scan flops into chains by place and connect them port to port.
# Each chain takes a horizontal strip of the band, runs out along the lower
# half of the strip and back along the upper half, so both of its ends lie at
# the left edge beside the scan pins.
proc stitch_scan_chains {count in_port out_port} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]

    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set out [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        set chain [lmap flop [concat $out $back] {lindex $flop 0}]

        # Move the last flop that is no synchronizer's first stage to the end
        for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
            if {![is_first_sync_stage [lindex $chain $last]]} {
                break
            }
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        set net [port_net "$in_port\[$k\]"]
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set net [pin_net [$inst findITerm Q]]
        }
        drive_port "$out_port\[$k\]" $net
        puts "scan chain $k: [llength $chain] flops"
    }
}
