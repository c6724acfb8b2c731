# Stage load, save and reports

# Read the database of an earlier stage and its constraints
proc load_stage {name} {
    global build sdc
    read_db $build/$name.odb
    read_constraints $sdc
}

# Save the database and a DEF of a finished stage
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved $build/$name.odb and $build/$name.def"
}

# Return the rows that no hard placement blockage reaches into
proc open_rows {} {
    set block [ord::get_db_block]
    set open {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set blocked 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] \
                && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend open $row
        }
    }
    return $open
}

# Take the layout tool's own options for some steps from the hook file
# that the make include names; without it every step runs on its defaults
set tool_options [dict create]
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
proc tool_options {step} {
    global tool_options
    if {[dict exists $tool_options $step]} {
        return [dict get $tool_options $step]
    }
    return {}
}

# Write the timing of a stage at every loaded corner, paths and summary
proc report_stage {name} {
    global build
    set report $build/$name.timing.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
    set summary [open $build/$name.summary.txt w]
    puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
    if {[info exists ::corners] && [llength $::corners] > 1} {
        foreach corner $::corners {
            puts $summary "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]"
            puts $summary "setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -corner $corner]]"
            puts $summary "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]"
            puts $summary "hold_tns_${corner}_ns [format %.3f [sta::total_negative_slack -min -corner $corner]]"
        }
    }
    close $summary

    # List the worst setup paths with their depth in cells
    set paths [open $build/$name.paths.txt w]
    puts $paths "slack_ns depth startpoint endpoint"
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
        set drivers 0
        foreach pin [[$path path] pins] {
            if {[$pin is_driver]} {
                incr drivers
            }
        }
        puts $paths [format "%.3f %d %s %s" [expr {[$path slack] * 1e9}] [expr {$drivers - 1}] \
            [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
    close $paths
    report_wns
    report_tns
}
