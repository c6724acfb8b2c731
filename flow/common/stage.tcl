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

# Write the slow-corner timing of a stage, paths and summary
proc report_stage {name} {
    global build
    set report $build/$name.timing.rpt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
    set summary [open $build/$name.summary.txt w]
    puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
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
