# Scan chain trace of a netlist

set level $::env(CHECK_LEVEL)
set netlists $::env(CHECK_NETLISTS)
set output $::env(CHECK_CHAINS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

# Read the kit's views and the netlists, and link them flat
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
foreach netlist $netlists {
    puts "reading $netlist"
    read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]
puts "linked $level: [llength [$block getInsts]] instances"

# Return the scan loads of a net, through buffers and inverters, as
# {kind iterm_or_port inverted}
proc scan_loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL"} {
                set flip [string match sg13g2_inv* $master]
                lappend found {*}[scan_loads $out [expr {$inverted ^ $flip}]]
            }
        } elseif {$pin eq "SCD"} {
            lappend found [list flop $iterm $inverted]
        } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
            lappend found [list latch $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    return $found
}

# Count every scan flop, to see that the chains hold them all
set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flop_count
    }
}

# Follow each chain from its input port to its output port
set failures 0
set chained 0
set file [open $output w]
for {set k 0} {$k < 8} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL chain $k: no net on scan_in\[$k\]"
        incr failures
        continue
    }
    set net [$bterm getNet]
    set inverted 0
    set length 0
    set latches 0
    set broken 1
    while {$length <= $flop_count} {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {lindex $load 0}]
            puts "FAIL chain $k: [llength $loads] scan loads ([join $names {, }]) after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$k\]"} {
                puts "FAIL chain $k: ends at [$object getName] after $length flops"
            } else {
                set broken 0
            }
            break
        }
        set inst [$object getInst]
        if {$kind eq "flop"} {
            incr length
        } else {
            incr latches
        }
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            puts "FAIL chain $k: [$inst getName] drives nothing after $length flops"
            break
        }
        set net [$q getNet]
    }
    if {$broken} {
        incr failures
        continue
    }
    incr chained $length
    puts [format "chain %d: %d scan flops, %d lockup latches, %s" $k $length $latches \
        [expr {$inverted ? "inverted" : "not inverted"}]]
    puts $file "$k $length $inverted"
}
close $file

if {$chained != $flop_count} {
    puts "FAIL chains: $chained of $flop_count scan flops are on the eight chains"
    incr failures
}
if {$failures > 0} {
    puts "scan chain trace: $failures failures in $level"
    exit 1
}
puts "scan chain trace: $flop_count scan flops on eight chains of $level, written to $output"
