# Metal-only ECO steps

# Return the loads of a net that are instance pins, and how many there are
# with the ports
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc net_fanout {net} {
    return [expr {[llength [net_loads $net]] + [llength [$net getBTerms]]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Return the pin's place in database units
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Return the nets of a buffer tree, its root net first
proc buffer_tree {root} {
    set tree {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend tree $net
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $tree
}

# Return the root of the buffer tree that a net belongs to: the net driven
# by the first cell that is not a buffer, or by a port
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Return the shapes of a net's wire on the given layers and on vias whose
# upper layer is one of them, one string each, sorted. Collinear segments
# that touch are merged, so that a segment split at a new junction still
# reads the same.
proc wire_shapes {net layers} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set lines [dict create]
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != 12} {
        set layer [$decoder getLayer]
        set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        switch $op {
            0 - 1 - 2 - 3 {
                set previous {}
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$previous ne {} && $layer_name in $layers && $point ne $previous} {
                    lassign $previous x1 y1
                    lassign $point x2 y2
                    if {$y1 == $y2} {
                        dict lappend lines "$layer_name y $y1" [lsort -integer [list $x1 $x2]]
                    } else {
                        dict lappend lines "$layer_name x $x1" [lsort -integer [list $y1 $y2]]
                    }
                }
                set previous $point
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                if {[[$via getTopLayer] getName] in $layers} {
                    lappend shapes "[$via getName] $previous"
                }
            }
            8 {
                if {$layer_name in $layers} {
                    lappend shapes "$layer_name rect [$decoder getRect] $previous"
                }
            }
        }
    }
    dict for {line spans} $lines {
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
            } else {
                lappend merged $span
            }
        }
        foreach span $merged {
            lappend shapes "$line $span"
        }
    }
    return [lsort -unique $shapes]
}

# Return a dict of every net's shapes on the given layers, for the nets that
# have any
proc layer_shapes {layers} {
    set all [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set shapes [wire_shapes $net $layers]
        if {[llength $shapes] > 0} {
            dict set all [$net getName] $shapes
        }
    }
    return $all
}

# Return the names of the nets whose shapes differ between two such dicts
proc changed_shapes {before after} {
    set changed {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        if {$old ne $new} {
            lappend changed $name
        }
    }
    return $changed
}

# Return the names of the nets whose wires differ on any layer
proc rerouted_nets {before after} {
    return [changed_shapes $before $after]
}

# Return the Manhattan distance from a pin to the nearest pin of a net
proc distance_to_net {iterm net} {
    lassign [pin_xy $iterm] x y
    set best inf
    foreach other [$net getITerms] {
        if {$other eq $iterm} {
            continue
        }
        lassign [pin_xy $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Return the largest load of a cell's output pin in a Liberty file, in pF
proc output_load_limit {liberty master} {
    global liberty_text
    if {![info exists liberty_text]} {
        set channel [open $liberty]
        set liberty_text [read $channel]
        close $channel
    }
    set start [string first "cell ($master)" $liberty_text]
    if {$start < 0 || ![regexp -start $start {direction : "?output"? ?;[^\}]*?max_capacitance : ([0-9.]+)} \
        $liberty_text -> limit]} {
        error "no max_capacitance for an output of $master in $liberty"
    }
    return $limit
}

# Connect the pins one at a time, each time the pin and net that lie
# nearest, among the nets that still have a free load under the fanout
# limit and room for the pin and its wire in their load budget, until the
# count is reached. A pin once connected counts as part of its net for the
# pins after it. Return the list of pin, net, distance in microns and load
# in pF, and update the budgets.
proc connect_nearest {pins nets fanout_limit budgets_name {count -1}} {
    upvar $budgets_name budgets
    global pin_load wire_load
    set room [dict create]
    foreach net $nets {
        dict set room $net [expr {$fanout_limit - [net_fanout $net]}]
    }
    set plan {}
    if {$count < 0} {
        set count [llength $pins]
    }
    while {[llength $plan] < $count} {
        set best {inf {} {} 0}
        foreach pin $pins {
            foreach net $nets {
                if {[dict get $room $net] <= 0} {
                    continue
                }
                set distance [distance_to_net $pin $net]
                set load [expr {$pin_load + $wire_load * [ord::dbu_to_microns $distance]}]
                if {$load <= [dict get $budgets $net] && $distance < [lindex $best 0]} {
                    set best [list $distance $pin $net $load]
                }
            }
        }
        lassign $best distance pin net load
        if {$pin eq {}} {
            foreach net $nets {
                puts [format "  %s: %d free loads, %.4f pF of budget" [$net getName] [dict get $room $net] \
                    [dict get $budgets $net]]
            }
            flow_check_failed reset "[llength $pins] pins found no net with a free load and room in its budget"
        }
        $pin disconnect
        $pin connect $net
        dict incr room $net -1
        dict set budgets $net [expr {[dict get $budgets $net] - $load}]
        set pins [lsearch -all -inline -not -exact $pins $pin]
        lappend plan [list $pin $net [ord::dbu_to_microns $distance] $load]
    }
    return $plan
}

# Return the worst slack of the given check at the given pins, or "untimed"
proc worst_check_slack {pins delay corner} {
    set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return untimed
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Return the partitions' reset pins that the given nets reach through
# buffers and inverters
proc partition_reset_pins {nets} {
    set found {}
    set queue $nets
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::partition} {
                lappend found [$iterm getName]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Write the reset's timing: recovery and removal at the phase_data flops and
# at every other load of the core reset nets, each corner, the reset's
# arrival at the partitions against the synchronizer's clock with its setup
# slack, and the slew, load and fanout of each net
proc report_reset {name flops nets} {
    global build corners
    set report [open $build/$name.reset.rpt w]
    set flop_pins [get_pins [lmap flop $flops {string cat [$flop getName] /RESET_B}]]
    set other_pins {}
    foreach net $nets {
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[$iterm getInst] in $flops || [is_buffer $inst]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend other_pins [$iterm getName]
            }
        }
    }
    foreach corner $corners {
        foreach {check delay} {recovery max removal min} {
            set flop_slack [worst_check_slack $flop_pins $delay $corner]
            set other_slack [worst_check_slack [get_pins $other_pins] $delay $corner]
            puts $report "${check}_${corner}_phase_data_ns $flop_slack"
            puts $report "${check}_${corner}_other_reset_ns $other_slack"
            puts "$name $check at $corner: phase_data $flop_slack ns, other core reset loads $other_slack ns"
        }
    }
    set clock_arrival [get_property [get_pins {u_core_reset.stage2_n*/CLK}] arrival_max_rise]
    foreach pin [lsort [partition_reset_pins $nets]] {
        set arrival [expr {[get_property [get_pins $pin] arrival_max_rise] - $clock_arrival}]
        set slack [get_property [get_pins $pin] slack_max]
        puts $report [format "reset_input_%s_ns %.3f slack %.3f" $pin $arrival $slack]
        puts [format "$name reset at %s: %.3f ns after the synchronizer's clock, setup slack %.3f ns" $pin $arrival $slack]
    }
    puts $report "net driver fanout capacitance_pf worst_slew_ns"
    foreach net $nets {
        set driver [[net_driver $net] getInst]
        set slew 0
        foreach iterm [net_loads $net] {
            set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
        puts $report [format "%s %s %d %.4f %.3f" [$net getName] [[$driver getMaster] getName] [net_fanout $net] \
            [get_property [get_nets [$net getName]] capacitance] $slew]
    }
    close $report
}

# Write the shapes that each given net lost and gained
proc write_shape_changes {file before after names} {
    set report [open $file w]
    foreach name $names {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        foreach shape $old {
            if {$shape ni $new} {
                puts $report "$name lost $shape"
            }
        }
        foreach shape $new {
            if {$shape ni $old} {
                puts $report "$name gained $shape"
            }
        }
    }
    close $report
}
