# Stage load, save and reports

# Read the database of an earlier stage and its constraints
proc load_stage {name} {
    global build sdc
    read_db $build/$name.odb
    read_sdc $sdc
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
    report_wns
    report_tns
}
