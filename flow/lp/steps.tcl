# Procedures of the power revision's own steps, shared by both levels

source flow/grade/steps.tcl

# Return the register whose output reaches a pin through buffers alone, or
# NULL
proc register_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
            return $cell
        }
        if {![is_buffer $cell]} {
            return NULL
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# Place the gate that holds each SRAM data pin low outside a write near the
# register that drives its data, a share of the way towards the pin. Left
# to the placer, the gates sat by the SRAMs, 320 to 660 um from their
# registers on average in the partition, so the write data wire to all four
# SRAMs toggled every cycle; near the register, only the written SRAM's own
# wire toggles. All four gates of a bit beside the register overflowed the
# datapath's gcells by 3 tracks. The gates wait at their points for
# legalization.
set ::data_gate_share 0.15
proc place_sram_data_gates {} {
    global sram
    set moved 0
    set distance 0.0
    foreach inst [instances_of_master $sram] {
        foreach iterm [$inst getITerms] {
            if {![string match {A_DIN*} [[$iterm getMTerm] getName]]} {
                continue
            }
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "NULL"} {
                flow_check_failed placement "[$inst getName]/[[$iterm getMTerm] getName] has no driver"
            }
            set gate [$driver getInst]
            set register NULL
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set found [register_behind $input]
                    if {$found ne "NULL" && [string match *write_* [$found getName]]} {
                        set register $found
                    }
                }
            }
            if {$register eq "NULL"} {
                flow_check_failed placement "[$inst getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not a gate behind a write data register"
            }
            lassign [$register getLocation] register_x register_y
            lassign [pin_xy $iterm] pin_x pin_y
            set x [expr {round($register_x + $::data_gate_share * ($pin_x - $register_x))}]
            set y [expr {round($register_y + $::data_gate_share * ($pin_y - $register_y))}]
            lassign [$gate getLocation] old_x old_y
            set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            incr moved
        }
    }
    puts [format "placed %d SRAM data gates beside their data registers, %.0f um from where the placer had them on average" \
        $moved [expr {$moved ? [ord::dbu_to_microns [expr {round($distance / $moved)}]] : 0}]]
}
