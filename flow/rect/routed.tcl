# Rectangular derivative, after the global route and its repairs

# Repair load and slew once more, with the partitions' links left alone
repair_routed_load [partition_link_nets]

# Make every buffer and inverter on the way between a register and a
# partition's configuration, link_ready or status pin a sg13g2_buf_8 or
# sg13g2_inv_8. The repairs built
# those routes, up to 3 mm, from the smallest buffers at 0.7 ns a stage,
# which met the top's own timing but took the configuration 6.4 ns to
# channel 3, against its budget of 4.0 ns.
set block [ord::get_db_block]
set strong [dict create buf [[ord::get_db] findMaster sg13g2_buf_8] inv [[ord::get_db] findMaster sg13g2_inv_8]]
set resized 0
proc chain_buffers {net direction {depth 0}} {
    set found {}
    if {$depth > 30} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $name -> kind]} {
            continue
        }
        set output [expr {$kind eq "buf" ? "X" : "Y"}]
        if {$direction eq "back" && [$iterm isOutputSignal]} {
            lappend found $inst {*}[chain_buffers [[$inst findITerm A] getNet] back [expr {$depth + 1}]]
        } elseif {$direction eq "forward" && [$iterm isInputSignal]} {
            lappend found $inst {*}[chain_buffers [[$inst findITerm $output] getNet] forward [expr {$depth + 1}]]
        }
    }
    return $found
}
foreach inst [instances_of $partition] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[string match cfg_* $pin] || $pin eq "link_ready"} {
            set buffers [chain_buffers $net back]
        } elseif {[string match status_* $pin]} {
            set buffers [chain_buffers $net forward]
        } else {
            continue
        }
        foreach buffer $buffers {
            set kind [string range [[$buffer getMaster] getName] 7 9]
            set master [dict get $strong $kind]
            if {[$buffer getMaster] ne $master && ![$buffer isDoNotTouch]} {
                $buffer swapMaster $master
                incr resized
            }
        }
    }
}
puts "made $resized buffers and inverters on the partitions' configuration, link_ready and status routes the strongest"
global_route -start_incremental
detailed_placement
global_route -end_incremental
set ::route_overflow [report_route_overflow strong_buffers]
remove_unloaded_clock_buffers

source flow/grade/routed.tcl
