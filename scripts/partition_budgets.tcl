# Partition port budgets at the routed top level

set budget_file $::env(BUDGET_LIST)
set def_file $::env(BUDGET_DEF)
set spef $::env(BUDGET_SPEF)
set failures 0

# The functional mode times every pin but the scan chains', which carry data
# only in scan shift, and the shift mode times the scan chains' pins alone
set mode [expr {[info exists ::env(BUDGET_MODE)] ? $::env(BUDGET_MODE) : "func"}]
if {$mode ni {func shift}} {
    puts "PARTITION BUDGETS FAIL: unknown mode $mode"
    exit 1
}
proc in_mode {pattern} {
    expr {($::mode eq "shift") == ([string match scan_in* $pattern] || [string match scan_out* $pattern])}
}

proc fail {rule text} {
    global failures reported
    incr failures
    if {[incr reported($rule)] <= 10} {
        puts "FAIL $rule: $text"
    }
}

# Stop on an input that is missing, before anything is read
foreach input [list $budget_file $def_file $spef] {
    if {![file exists $input]} {
        puts "PARTITION BUDGETS FAIL: $input is missing"
        exit 1
    }
}

# Read the budgets, in the configuration's order
set budgets {}
set channel [open $budget_file]
foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 3 || [lindex $line 1] ni {input output none}
        || ([lindex $line 1] ne "none" && ![string is double -strict [lindex $line 2]])} {
        puts "PARTITION BUDGETS FAIL: unread budget line '$line' in $budget_file"
        exit 1
    }
    lappend budgets $line
}
close $channel
puts "budgets from $budget_file: [join [lmap budget $budgets {join $budget { }}] {, }]"

# Read the slow corner's views, the routed top and its extracted wires
set corners slow
source flow/combiner/setup.tcl
source scripts/parasitics.tcl
read_def $def_file
source $layer_rc
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
puts "timing $def_file with $spef and $partition_build/${partition}_slow.lib in $sdc"

# Fail on any driver that the parasitics leave out, since its wire would
# count as ideal
set annotation [unannotated_drivers $spef]
set unloaded [dict get $annotation passed_over]
if {[dict get $annotation problem] ne ""} {
    fail parasitics [dict get $annotation problem]
} else {
    puts "every driver with a load has parasitics, $unloaded drive nothing"
}

# Stop on a clock without a tree, whose arrival would be ideal
foreach clock [all_clocks] {
    if {[mean_clock_arrival [get_name $clock]] == 0.0} {
        fail clocks "[get_name $clock] has no mean arrival, so its tree is missing or ideal"
    }
}

# Take the partitions' clock reference at the top, the register nearest
# core_clk's mean arrival as the constraints' at_mean_arrival finds it. Its
# late arrival is the launch of the input budgets and its early arrival the
# capture of the output budgets, as in the partition's own timing. A
# cfg_clk launch counts from it too, because the partition's budgets are
# all of core_clk.
set reference [lindex [at_mean_arrival core_clk] end]
if {[llength $reference] != 1 || [catch {get_full_name $reference}]} {
    puts "PARTITION BUDGETS FAIL: core_clk has no reference register"
    exit 1
}
set reference_late [expr {[get_property $reference arrival_max_rise] * 1e-9}]
set reference_early [expr {[get_property $reference arrival_min_rise] * 1e-9}]
puts [format "core_clk reference %s: %.3f ns late, %.3f ns early, mean of the registers %.3f ns" \
    [get_full_name $reference] [expr {$reference_late * 1e9}] [expr {$reference_early * 1e9}] [mean_clock_arrival core_clk]]
set period [expr {[[lindex [get_clocks core_clk] 0] period] * 1e9}]

# Return the budget entry of a partition port, or {} where none is given
proc port_budget {port direction} {
    foreach budget $::budgets {
        lassign $budget pattern kind bound
        if {[string match $pattern $port] && $kind in [list $direction none]} {
            return $budget
        }
    }
    return {}
}

# Return the launching clock's edge, in seconds, of a path end
proc launch_edge {end} {
    set clock [$end startpoint_clock]
    if {$clock eq "NULL"} {
        error "the path to [get_full_name [$end pin]] starts at no clock"
    }
    return [$clock time rise]
}

# Check that a path takes one core period from launch to capture
proc check_cycle {end edge} {
    set cycle [expr {([$end target_clk_time] - $edge) * 1e9}]
    if {abs($cycle - $::period) > 1e-6} {
        error [format "the path through %s takes %.3f ns from launch to capture, not one period" \
            [get_full_name [$end pin]] $cycle]
    }
}

# The setup uncertainty of a path end, which the partition's own check
# already counts against its budget
proc uncertainty {end} {
    expr {[$end target_clk_arrival] + [$end check_crpr] - [$end margin] - [$end required]}
}

# Return an input's worst arrival after the reference's launch
proc input_arrival {pin} {
    set worst ""
    foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 8 -endpoint_path_count 8] {
        if {[$end is_unconstrained]} {
            continue
        }
        set edge [launch_edge $end]
        check_cycle $end $edge
        set arrival [expr {[$end data_arrival_time] - $edge - $::reference_late}]
        if {$worst eq "" || $arrival > [lindex $worst 0]} {
            set worst [list $arrival [get_full_name [$end startpoint]]]
        }
    }
    return $worst
}

# Return an output's worst part at the top: the time after the pin that the
# top's path takes to its capture, counted from the reference's capture. A
# path into another partition ends at that partition's pin, where its input
# budget takes over, so the pin is then due at that budget after the
# reference's launch.
proc output_part {pin} {
    set name [get_full_name $pin]
    set worst ""
    foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 8 -endpoint_path_count 2] {
        if {[$end is_unconstrained]} {
            continue
        }
        set edge [launch_edge $end]
        check_cycle $end $edge
        set at ""
        foreach point [$end points] {
            if {[get_full_name [$point pin]] eq $name} {
                set at $point
            }
        }
        if {$at eq ""} {
            error "the path to [get_full_name [$end pin]] does not pass $name"
        }
        set finish [$end pin]
        if {![get_property $finish is_port] && [get_property [get_cells -of_objects $finish] ref_name] eq $::partition} {
            set receiving [port_budget [get_property $finish lib_pin_name] input]
            if {[lindex $receiving 1] ne "input"} {
                error "[get_full_name $finish] has no input budget"
            }
            set route [expr {[$end data_arrival_time] - [$at arrival]}]
            set required [expr {$edge + $::reference_late + [lindex $receiving 2] * 1e-9 - $route}]
        } else {
            set required [$at required]
        }
        set part [expr {[$end target_clk_time] + $::reference_early - [uncertainty $end] - $required}]
        if {$worst eq "" || $part > [lindex $worst 0]} {
            set worst [list $part [get_full_name $finish]]
        }
    }
    return $worst
}

# Time every pin of every partition against its budget
set groups [dict create]
set timed [dict create]
set over [dict create]
set unbudgeted 0
set other_mode 0
set partitions [get_cells -filter "ref_name == $partition"]
if {[llength $partitions] != 4} {
    fail partitions "[llength $partitions] instances of $partition, 4 expected"
}
foreach inst $partitions {
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        set name [get_full_name $pin]
        if {$direction ni {input output}} {
            fail budget "$name is of direction $direction"
            continue
        }
        set budget [port_budget $port $direction]
        if {$budget eq ""} {
            fail budget "$name has no budget in $budget_file"
            continue
        }
        lassign $budget pattern kind bound
        if {$kind eq "none"} {
            incr unbudgeted
            continue
        }
        if {![in_mode $pattern]} {
            incr other_mode
            continue
        }
        if {[catch {expr {$direction eq "input" ? [input_arrival $pin] : [output_part $pin]}} found]} {
            fail timing $found
            continue
        }
        if {$found eq ""} {
            fail unreached "no timed path reaches $name"
            continue
        }
        lassign $found time other
        set time [expr {$time * 1e9}]
        set margin [expr {$bound - $time}]
        if {$margin < 0} {
            dict incr over $pattern
            fail $pattern [format "%s %s %.3f ns, over its budget of %.1f ns by %.3f ns (%s)" \
                $name [expr {$direction eq "input" ? "arrives at" : "needs"}] $time $bound [expr {-$margin}] $other]
        }
        dict incr timed $pattern
        if {![dict exists $groups $pattern] || $margin < [dict get $groups $pattern margin]} {
            dict set groups $pattern [dict create name $name time $time margin $margin other $other]
        }
    }
}

# Report the worst pin of each group
puts "group       pins  over  budget_ns  worst_ns  margin_ns  worst pin"
foreach budget $budgets {
    lassign $budget pattern kind bound
    if {$kind eq "none" || ![in_mode $pattern]} {
        continue
    }
    if {![dict exists $groups $pattern]} {
        fail group "no partition pin of $pattern was timed"
        continue
    }
    set group [dict get $groups $pattern]
    puts [format "%-10s %5d %5d %10.1f %9.3f %+10.3f  %s (%s %s)" $pattern [dict get $timed $pattern] \
        [expr {[dict exists $over $pattern] ? [dict get $over $pattern] : 0}] $bound [dict get $group time] \
        [dict get $group margin] [dict get $group name] [expr {$kind eq "input" ? "from" : "to"}] [dict get $group other]]
}
puts "$unbudgeted pins held by case analysis or driven by the clock tree, with no budget"
puts "$other_mode pins left to the other mode's run, in $mode mode here"

foreach rule [lsort [array names reported]] {
    if {$reported($rule) > 10} {
        puts "FAIL $rule: [expr {$reported($rule) - 10}] more"
    }
}
if {$failures > 0} {
    puts "PARTITION BUDGETS FAIL: $failures faults in $mode mode"
    exit 1
}
puts "PARTITION BUDGETS PASS: every partition pin of the $mode mode within its budget"
