# SRAM output registers

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]
if {$level eq "combiner"} {
    lappend lefs $::env(CHECK_PARTITION_LEF)
}

# Each DOUT pin drives one sg13g2_buf_1, whose delay at the slow corner
# grows by 4.6 ps a fF, on wires of 0.194 fF a um after the kit update, and
# the flop's setup grows on the slower edge. The partition's read paths lose
# about 0.1 ns of slack between 20 and 120 um, so 100 um takes a quarter of
# the read path's 0.4 ns at 9.0 ns. Near 200 um the repair adds a second,
# stronger buffer.
set bound_um 100.0
set buffers_allowed 1

# Stop on an input that is missing, before anything is read
foreach input [concat $lefs [list $def_file]] {
    if {![file exists $input]} {
        puts "SRAM REGISTERS FAIL: $input is missing"
        exit 1
    }
}
foreach lef $lefs {
    read_lef $lef
}
read_def $def_file
puts "checking the SRAM output registers of $level in $def_file"

set block [ord::get_db_block]
set failures 0

proc fail {rule text} {
    global failures reported
    incr failures
    if {[incr reported($rule)] <= 10} {
        puts "FAIL $rule: $text"
    }
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register_data {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "D" && [$master findMTerm CLK] ne "NULL"}]
}

# Gather the SRAMs by name
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set expected_prefix [expr {$level eq "combiner" ? "u_prior" : "u_sram"}]
if {[llength $srams] != 4} {
    fail srams "[llength $srams] SRAMs in $def_file, 4 expected"
}

# Follow every DOUT pin through buffers and inverters to its register
set level_worst 0.0
set level_worst_text "none"
set outputs 0
foreach inst $srams {
    set name [$inst getName]
    if {![string match $expected_prefix*.u_macro $name]} {
        fail srams "$name is not one of the ${expected_prefix}*.u_macro SRAMs"
    }
    set worst 0.0
    set worst_text "none"
    set counts [dict create 0 0 1 0]
    set pins 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {A_DOUT\[*\]} $pin]} {
            continue
        }
        incr pins
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail register "$name/$pin is not connected"
            continue
        }
        set chain {}
        set end NULL
        while {1} {
            set loads [load_pins $net]
            if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
                fail fanout "$name/$pin reaches [llength $loads] cell pins and [llength [$net getBTerms]] ports on [$net getName]"
                break
            }
            set load [lindex $loads 0]
            if {[is_register_data $load]} {
                set end $load
                break
            }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] || [llength $chain] >= 8} {
                fail register "$name/$pin reaches [$cell getName] ($master) after [llength $chain] cells, not a register"
                break
            }
            lappend chain $master
            set net [[output_pin $cell] getNet]
            if {$net eq "NULL"} {
                fail register "$name/$pin ends at the unconnected output of [$cell getName]"
                break
            }
        }
        if {$end eq "NULL"} {
            continue
        }
        if {[llength $chain] > $buffers_allowed || [lsearch -glob $chain sg13g2_inv_*] >= 0} {
            fail buffers "$name/$pin reaches [[$end getInst] getName] through [llength $chain] cells ([join $chain {, }]), at most $buffers_allowed buffer allowed"
        } else {
            dict incr counts [llength $chain]
        }
        lassign [pin_place $iterm] x1 y1
        lassign [pin_place $end] x2 y2
        set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        set text [format "%.1f um from %s/%s to %s/D" $distance $name $pin [[$end getInst] getName]]
        if {$distance > $bound_um} {
            fail distance "$text, over $bound_um um"
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_text $text
        }
        if {$distance > $level_worst} {
            set level_worst $distance
            set level_worst_text $text
        }
    }
    if {$pins != 64} {
        fail srams "$name has $pins DOUT pins, 64 expected"
    }
    puts [format "sram %s: %d outputs, %d straight and %d through one buffer, largest %s" \
        $name $pins [dict get $counts 0] [dict get $counts 1] $worst_text]
}

foreach rule [lsort [array names reported]] {
    if {$reported($rule) > 10} {
        puts "FAIL $rule: [expr {$reported($rule) - 10}] more"
    }
}
set summary [format "largest %s, bound %.1f um, %d outputs" $level_worst_text $bound_um $outputs]
if {$failures > 0} {
    puts "SRAM REGISTERS FAIL: $level, $failures faults, $summary"
    exit 1
}
puts "SRAM REGISTERS PASS: $level, $summary"
