# Flat timing across the partitions

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef [dict create slow $::env(FLAT_PARTITION_SPEF_SLOW) fast $::env(FLAT_PARTITION_SPEF_FAST)]
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef [dict create]
foreach corner {slow fast} {
    set name FLAT_TOP_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        dict set top_spef $corner $::env($name)
    }
}
if {[dict size $top_spef] == 1} {
    puts "FLAT TIMING FAIL: the top's parasitics are given for one corner only"
    exit 1
}
set report $::env(FLAT_REPORT)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set path_count 3

# Read both corners' views and the netlists of both levels, linked flat
source scripts/parasitics.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
foreach input [concat $partition_netlist [dict values $partition_spef] $top_netlist [dict values $top_spef]] {
    if {![file exists $input]} {
        puts "FLAT TIMING FAIL: $input is missing"
        exit 1
    }
}
foreach netlist [list $partition_netlist $top_netlist] {
    puts "reading $netlist"
    read_verilog $netlist
}
link_design -hier combiner
puts "linked combiner flat: [llength [[ord::get_db_block] getInsts]] instances"

# Read each copy's parasitics under its instance, and the top's where it is routed
foreach corner {slow fast} {
    foreach instance $partitions {
        puts "reading [dict get $partition_spef $corner] under $instance at the $corner corner"
        read_spef -corner $corner -path $instance [dict get $partition_spef $corner]
    }
    if {[dict size $top_spef] > 0} {
        puts "reading [dict get $top_spef $corner] at the $corner corner"
        read_spef -corner $corner [dict get $top_spef $corner]
    }
}

# Time the functional mode with the top's constraints, or a speed grade's
# where FLAT_SDC names them. Only a routed top has a clock tree, so the
# clocks stay ideal before that.
if {[dict size $top_spef] > 0} {
    set ::clock_tree_built 1
}
set sdc constraints/combiner/func.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc $::env(FLAT_SDC)
}
read_sdc $sdc
if {[dict size $top_spef] > 0} {
    set_propagated_clock [all_clocks]
    puts "clocks propagated through the trees of both levels"
} else {
    puts "note: the top has no parasitics and no clock tree, so its wires are ideal and the clocks are ideal"
}

# Fail on any driver without parasitics once the top is routed. Before
# that, every net that leaves a partition lacks the top's part, so the
# annotation is not judged.
set failures 0
if {[dict size $top_spef] > 0} {
    set annotation [unannotated_drivers]
    set unconnected [dict get $annotation unconnected]
    set unloaded [dict get $annotation unloaded]
    if {[llength $unconnected] > 0} {
        puts "note: [llength $unconnected] outputs drive no net and have no parasitics"
    }
    if {[llength $unloaded] > 0} {
        puts "note: [llength $unloaded] drivers have a net without a load and no parasitics:\
            [join $unloaded {, }]"
    }
    if {[dict get $annotation problem] ne ""} {
        puts "FAIL parasitics: [dict get $annotation problem]"
        incr failures
    } else {
        puts "every driver has parasitics"
    }
} else {
    puts "note: parasitic annotation is judged once the top is routed"
}

# Return the side of the boundary that a pin lies on: a partition, the top's
# own cells, or a top-level port
proc region {pin} {
    global partitions
    set name [get_full_name $pin]
    foreach instance $partitions {
        if {[string match $instance/* $name]} {
            return partition
        }
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}

set file [open $report w]

# Report setup at the slow corner and hold at the fast corner, with the
# worst paths of each kind that crosses a partition boundary
foreach {check corner} {max slow min fast} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set worst [sta::worst_slack -$check -corner $corner]
    set total [sta::total_negative_slack -$check -corner $corner]
    puts [format "%s at the %s corner: worst slack %.3f ns, total negative slack %.3f ns" $kind $corner $worst $total]
    puts $file [format "%s %s worst_slack_ns %.3f tns_ns %.3f" $kind $corner $worst $total]
    if {$worst < 0} {
        set path [lindex [find_timing_paths -path_delay $check -corner $corner] 0]
        puts "FAIL $kind: negative slack at the $corner corner, worst from [get_full_name [$path startpoint]]\
            to [get_full_name [$path pin]]"
        incr failures
    }

    # Sort each endpoint's worst path by the sides of its two ends
    set groups [dict create]
    set endpoints 0
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack] {
        incr endpoints
        set from [region [$path startpoint]]
        set to [region [$path pin]]
        if {$from ne "partition" && $to ne "partition"} {
            continue
        }
        if {$from eq $to && [lindex [split [get_full_name [$path startpoint]] /] 0] eq \
            [lindex [split [get_full_name [$path pin]] /] 0]} {
            continue
        }
        dict lappend groups "$from -> $to" [list [expr {[$path slack] * 1e9}] [$path startpoint] [$path pin]]
    }
    puts "$kind at the $corner corner: $endpoints endpoints timed"
    if {[dict size $groups] == 0} {
        puts "FAIL $kind: no path crosses a partition boundary, so the levels are not linked as one design"
        incr failures
    }
    dict for {group entries} $groups {
        set entries [lsort -real -index 0 $entries]
        set negative 0
        foreach entry $entries {
            if {[lindex $entry 0] < 0} {
                incr negative
            }
        }
        puts [format "  %s: %d endpoints, worst %.3f ns, %d negative" $group [llength $entries] \
            [lindex $entries 0 0] $negative]
        puts $file [format "%s %s group {%s} endpoints %d worst_ns %.3f negative %d" $kind $corner $group \
            [llength $entries] [lindex $entries 0 0] $negative]
        foreach entry [lrange $entries 0 [expr {$path_count - 1}]] {
            lassign $entry slack start end
            set line [format "%9.3f  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
            puts "    $line"
            puts $file "$kind $corner path $line"
        }

        # Write the worst path of the group in full
        lassign [lindex $entries 0] slack start end
        sta::redirect_string_begin
        report_checks -path_delay $check -corner $corner -from $start -to $end -fields {slew cap fanout} -digits 3
        puts $file [sta::redirect_string_end]
    }
}

# Return the worst slack over the given pins and how many of them are timed
proc worst_at {pins check corner} {
    set worst ""
    set timed [dict create]
    foreach path [find_timing_paths -to $pins -path_delay $check -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set slack [expr {[$path slack] * 1e9}]
        dict set timed [get_full_name [$path pin]] 1
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst [dict size $timed]]
}

# With FLAT_PHASE_DATA_RESET set, report recovery at the slow corner and
# removal at the fast corner at the resets of the 48 phase_data flops, and
# at every other RESET_B pin that the core reset reaches through both levels
if {[info exists ::env(FLAT_PHASE_DATA_RESET)] && $::env(FLAT_PHASE_DATA_RESET) ne ""} {
    set phase_pins [dict create]
    foreach pin [get_pins -quiet u_unwrap.phase_data*/RESET_B] {
        dict set phase_pins [get_full_name $pin] $pin
    }
    set masters [lsort -unique [lmap pin [dict values $phase_pins] {
        get_property [get_cells -of_objects $pin] ref_name
    }]]

    # Take the masters that the phase_data flops may have: a new layout may
    # size some of them up
    set allowed sg13g2_sdfrbpq_1
    if {[info exists ::env(FLAT_PHASE_DATA_MASTERS)] && $::env(FLAT_PHASE_DATA_MASTERS) ne ""} {
        set allowed $::env(FLAT_PHASE_DATA_MASTERS)
    }
    set foreign {}
    foreach master $masters {
        if {$master ni $allowed} {
            lappend foreign $master
        }
    }
    set synchronizer [get_pins -quiet u_core_reset.stage2_n*/Q]
    set reset_pins [dict create]
    if {[llength $synchronizer] == 1} {
        foreach pin [get_fanout -from $synchronizer -flat -endpoints_only] {
            if {[get_property $pin lib_pin_name] eq "RESET_B"} {
                dict set reset_pins [get_full_name $pin] $pin
            }
        }
    }
    set other_pins {}
    set phase_on_reset 0
    dict for {name pin} $reset_pins {
        if {[dict exists $phase_pins $name]} {
            incr phase_on_reset
        } else {
            lappend other_pins $pin
        }
    }
    puts "core reset: [dict size $reset_pins] RESET_B pins below the synchronizer, $phase_on_reset of\
        [dict size $phase_pins] phase_data flops among them"
    if {[dict size $phase_pins] != 48 || [llength $foreign] > 0} {
        puts "FAIL reset: found [dict size $phase_pins] phase_data flops of [join $masters {, }],\
            expected 48 of [join $allowed { or }]"
        incr failures
    } elseif {[llength $synchronizer] != 1} {
        puts "FAIL reset: found [llength $synchronizer] outputs of the core reset synchronizer, expected 1"
        incr failures
    } elseif {$phase_on_reset != 48} {
        puts "FAIL reset: [expr {48 - $phase_on_reset}] of 48 phase_data flops are not on the core reset"
        incr failures
    } else {
        foreach {kind check corner} {recovery max slow removal min fast} {
            lassign [worst_at [dict values $phase_pins] $check $corner] phase_worst phase_timed
            lassign [worst_at $other_pins $check $corner] other_worst other_timed
            if {$phase_timed != 48 || $other_timed == 0} {
                puts "FAIL $kind: $phase_timed of 48 phase_data resets and $other_timed of [llength $other_pins]\
                    other core reset pins timed at the $corner corner"
                incr failures
                continue
            }
            puts [format "%s at the %s corner: phase_data worst slack %.3f ns, other core reset pins %.3f ns\
                (%d and %d pins)" $kind $corner $phase_worst $other_worst $phase_timed $other_timed]
            puts $file [format "%s %s phase_data_worst_ns %.3f pins %d other_worst_ns %.3f pins %d" $kind $corner \
                $phase_worst $phase_timed $other_worst $other_timed]
            if {$phase_worst < 0 || $other_worst < 0} {
                puts "FAIL $kind: negative slack at a core reset pin at the $corner corner"
                incr failures
            }
        }
    }
}

# Return the level that owns a pin: a partition or the top
proc owner {name} {
    global partitions
    foreach instance $partitions {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

# Return the late arrival in ns of each clock's rising edge at a pin, as a
# dict by clock. A line of the arrival report that is not understood is an
# error, so the figures never rest on a partial reading.
proc clock_arrivals {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    set arrivals [dict create]
    foreach line [split [string trim $text] \n] {
        set pattern {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$}
        if {![regexp $pattern [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} {
            error "unreadable arrival line '$line' at [get_full_name $pin]"
        }
        if {$edge ne "^"} {
            continue
        }
        foreach value [list $rise_late $fall_late] {
            if {[string is double -strict $value] && \
                (![dict exists $arrivals $clock] || $value > [dict get $arrivals $clock])} {
                dict set arrivals $clock $value
            }
        }
    }
    return $arrivals
}

# Print and write one line of clock arrival figures
proc arrival_line {text} {
    global file
    puts "clock arrival $text"
    puts $file "clock_arrival $text"
}

# Find every register and SRAM clock pin of both levels, and check that
# each clock runs through its tree
set clock_pins [all_registers -clock_pins]
set clock_pin_of [dict create]
set clock_pin_names [dict create]
foreach pin $clock_pins {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    dict set clock_pin_names [get_full_name $pin] 1
}
puts "clock arrival: [llength $clock_pins] register and SRAM clock pins"
if {[llength $clock_pins] == 0} {
    puts "FAIL clock arrival: no register clock pin found"
    incr failures
}
set corners {slow fast}
foreach clock [all_clocks] {
    if {![sta::Clock_is_propagated $clock]} {
        puts "FAIL clock arrival: [get_name $clock] is not propagated, so its arrival is not measured"
        incr failures
        set corners {}
    }
}

# Pair the registers at the two ends of every path through a partition
# port. The ports are registered on the partition's side, so each pair is
# one register in the partition and one outside it.
set pairs [dict create]
foreach instance $partitions {
    foreach boundary [get_pins $instance/*] {
        set starts {}
        foreach start [get_fanin -to $boundary -startpoints_only -flat] {
            if {[dict exists $clock_pin_names [get_full_name $start]]} {
                lappend starts [get_full_name $start]
            }
        }
        foreach end [get_fanout -from $boundary -endpoints_only -flat] {
            set cell [get_cells -quiet -of_objects $end]
            if {$cell eq "" || ![dict exists $clock_pin_of [get_full_name $cell]]} {
                continue
            }
            set capture [dict get $clock_pin_of [get_full_name $cell]]
            if {$capture eq [get_full_name $end]} {
                continue
            }
            foreach launch $starts {
                if {[owner $launch] ne [owner $capture]} {
                    dict set pairs "$launch $capture" 1
                }
            }
        }
    }
}
puts "clock arrival: [dict size $pairs] register pairs on paths across a partition boundary"
if {[dict size $pairs] == 0} {
    puts "FAIL clock arrival: no register pair found across a partition boundary"
    incr failures
}

# Report the arrival at each corner by clock, for the top's own registers,
# each partition and all of them, then the worst pair across a boundary.
# The late arrival is taken at both corners, with the derates of the
# constraints.
foreach corner $corners {
    set values [dict create]
    set late [dict create]
    if {[catch {
        foreach pin $clock_pins {
            set name [get_full_name $pin]
            dict for {clock arrival} [clock_arrivals $pin $corner] {
                dict lappend values "$clock [owner $name]" $arrival
                dict lappend values "$clock all" $arrival
                dict set late $name [list $clock $arrival]
            }
        }
    } message]} {
        puts "FAIL clock arrival: $message"
        incr failures
        continue
    }
    puts "clock arrival at the $corner corner: [dict size $late] of [llength $clock_pins] clock pins reached by a clock"
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        if {![dict exists $values "$clock all"]} {
            puts "FAIL clock arrival: $clock reaches no register at the $corner corner"
            incr failures
            continue
        }
        foreach group [concat top $partitions all] {
            if {![dict exists $values "$clock $group"]} {
                arrival_line "$clock $corner $group pins 0"
                continue
            }
            set arrivals [lsort -real [dict get $values "$clock $group"]]
            set minimum [lindex $arrivals 0]
            set maximum [lindex $arrivals end]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            arrival_line [format "%s %s %s pins %d min_ns %.3f max_ns %.3f mean_ns %.3f spread_ns %.3f" \
                $clock $corner $group [llength $arrivals] $minimum $maximum $mean [expr {$maximum - $minimum}]]
        }
    }

    # Take the pair whose two clock arrivals differ most, for each launch
    # and capture clock
    set worst [dict create]
    set measured [dict create]
    dict for {pair unused} $pairs {
        lassign $pair launch capture
        if {![dict exists $late $launch] || ![dict exists $late $capture]} {
            continue
        }
        lassign [dict get $late $launch] launch_clock launch_arrival
        lassign [dict get $late $capture] capture_clock capture_arrival
        set clocks "$launch_clock $capture_clock"
        dict incr measured $clocks
        set spread [expr {$capture_arrival - $launch_arrival}]
        if {![dict exists $worst $clocks] || abs($spread) > abs([lindex [dict get $worst $clocks] 0])} {
            dict set worst $clocks [list $spread $launch $launch_arrival $capture $capture_arrival]
        }
    }
    if {[dict size $worst] == 0} {
        puts "FAIL clock arrival: no register pair across a partition boundary is clocked at the $corner corner"
        incr failures
        continue
    }
    dict for {clocks entry} $worst {
        lassign $entry spread launch launch_arrival capture capture_arrival
        arrival_line [format "%s across %s pairs %d worst_spread_ns %.3f launch %s %.3f capture %s %.3f" \
            $corner [join $clocks " to "] [dict get $measured $clocks] $spread $launch $launch_arrival \
            $capture $capture_arrival]
    }
}
close $file

if {$failures > 0} {
    puts "FLAT TIMING FAIL: $failures checks failed, report in $report"
    exit 1
}
puts "FLAT TIMING PASS: report in $report"
