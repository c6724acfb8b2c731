# Clock arrival and crossing paths of the routed top level

set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set report $::env(CLOCK_REPORT)
set failures 0

# Print and write one line of figures
proc record {text} {
    global file
    puts $text
    puts $file $text
}

# Stop on an input that is missing, before anything is read
foreach input [list $database $spef [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints/combiner"}]/$mode.sdc] {
    if {![file exists $input]} {
        puts "CLOCK ARRIVAL FAIL: $input is missing"
        exit 1
    }
}

# Read one corner's views, the routed top and its parasitics
set corners [list $corner]
source flow/combiner/setup.tcl
source scripts/parasitics.tcl
read_db $database
read_spef $spef

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints/combiner"}]
read_constraints $constraints/$mode.sdc
set_propagated_clock [all_clocks]
set file [open $report w]
record "clock arrival at the $corner corner in $mode mode: $database with $spef"

# Fail on any driver that the parasitics leave out, since its wire would
# count as ideal
set annotation [unannotated_drivers $spef]
set unloaded [dict get $annotation passed_over]
if {[dict get $annotation problem] ne ""} {
    puts "FAIL parasitics: [dict get $annotation problem]"
    incr failures
} else {
    puts "every driver has parasitics"
}
if {$unloaded > 0} {
    puts "note: $unloaded input ports or outputs drive nothing and have no parasitics"
}

# Return the late arrival in ns of a clock's rising edge at a pin. A line
# of the arrival report that is not understood is an error.
proc rising_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split [string trim $text] \n] {
        set pattern {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$}
        if {![regexp $pattern [string trim $line] -> name edge rise_early rise_late fall_early fall_late]} {
            error "unreadable arrival line '$line' at [get_full_name $pin]"
        }
        if {$name eq $clock && $edge eq "^" && [string is double -strict $rise_late]} {
            set found $rise_late
        }
    }
    if {$found eq ""} {
        error "$clock has no rising arrival at [get_full_name $pin]"
    }
    return $found
}

# Sort each clock's sink pins into the top's own registers, the SRAMs and
# the partitions. Clock gates are left out, since they are not sinks of the
# balanced tree.
set gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set groups [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {![sta::Clock_is_propagated [lindex [get_clocks $clock] 0]]} {
        puts "FAIL $clock is not propagated, so its arrival is not measured"
        incr failures
        continue
    }
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $gate_masters} {
            continue
        } elseif {$master eq $partition} {
            dict lappend groups "$clock partitions" $pin
        } elseif {$master eq $sram} {
            dict lappend groups "$clock srams" $pin
        } else {
            dict lappend groups "$clock registers" $pin
        }
    }
}

# Report the mean and spread of each clock's arrival in each group
set means [dict create]
if {[catch {
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        foreach group {registers srams partitions} {
            if {![dict exists $groups "$clock $group"]} {
                record "arrival $clock $group pins 0"
                continue
            }
            set arrivals {}
            foreach pin [dict get $groups "$clock $group"] {
                lappend arrivals [rising_arrival $pin $clock]
            }
            set arrivals [lsort -real $arrivals]
            set minimum [lindex $arrivals 0]
            set maximum [lindex $arrivals end]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            dict set means "$clock $group" $mean
            record [format "arrival %s %s pins %d mean_ns %.3f min_ns %.3f max_ns %.3f spread_ns %.3f" \
                $clock $group [llength $arrivals] $mean $minimum $maximum [expr {$maximum - $minimum}]]
        }
    }
} message]} {
    puts "FAIL arrival: $message"
    incr failures
}
if {![dict exists $means "core_clk registers"] || ![dict exists $means "cfg_clk registers"]} {
    puts "FAIL arrival: a clock reaches none of the top's own registers"
    incr failures
} else {
    set offset [expr {[dict get $means "core_clk registers"] - [dict get $means "cfg_clk registers"]}]
    record [format "offset cfg_clk to core_clk at the registers %.3f ns" $offset]

    # Judge the offset where a level sets an aim for it
    if {[info exists ::env(CLOCK_OFFSET_AIM_NS)] && $::env(CLOCK_OFFSET_AIM_NS) ne ""} {
        set aim $::env(CLOCK_OFFSET_AIM_NS)
        if {![string is double -strict $aim]} {
            puts "FAIL offset: the aim '$aim' is not a number of ns"
            incr failures
        } elseif {abs($offset) > $aim} {
            puts [format "FAIL offset: cfg_clk's registers are %.3f ns %s core_clk's, over the aim of %.3f ns" \
                [expr {abs($offset)}] [expr {$offset > 0 ? "before" : "after"}] $aim]
            incr failures
        } else {
            record [format "offset within the aim of %.3f ns" $aim]
        }
    }
}

# Find the hold buffers, by the name that hold repair gives them
set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_buffers [get_cells [$inst getName]]
    }
}
record "hold buffers at the top [llength $hold_buffers]"

# Return the name of a path end's clock, or unclocked
proc clock_name {clock} {
    return [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}

# Put each hold buffer on the clocks of the worst hold path through it,
# which is the path it was added for
set crossing [dict create]
if {[catch {
    foreach buffer $hold_buffers {
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        set path [lindex [find_timing_paths -through $output -path_delay min] 0]
        if {$path eq ""} {
            error "no hold path runs through [get_full_name $buffer]"
        }
        dict incr crossing "[clock_name [$path startpoint_clock]] [clock_name [$path endpoint_clock]]"
    }
} message]} {
    puts "FAIL hold buffers: $message"
    incr failures
}
dict for {clocks count} $crossing {
    record "hold buffers from [join $clocks { to }] $count"
}

# Report the worst setup and hold slack of the paths between the clocks,
# with the hold buffers on them
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
    set figures {}
    foreach {check kind} {max setup min hold} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check]
        if {[llength $paths] == 0} {
            puts "FAIL crossing: no $kind path from $from to $to"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        lappend figures [format "%s_ns %.3f" $kind [expr {[$path slack] * 1e9}]]
        record [format "  worst %s %s -> %s" $kind [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
    set count [expr {[dict exists $crossing "$from $to"] ? [dict get $crossing "$from $to"] : 0}]
    record "crossing $from to $to [join $figures] hold_buffers $count"
}
close $file

if {$failures > 0} {
    puts "CLOCK ARRIVAL FAIL: $failures checks failed, report in $report"
    exit 1
}
puts "CLOCK ARRIVAL DONE: report in $report"
