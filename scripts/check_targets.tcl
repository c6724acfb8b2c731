# Targets that the sign-off command does not measure

package require json

set floorplan_logs $::env(TARGETS_FLOORPLAN_LOGS)
set outline [expr {[info exists ::env(TARGETS_OUTLINE)] ? $::env(TARGETS_OUTLINE) : ""}]
set failures 0
set results {}

# Record and print the result of one target
proc judge {target limit measured passed} {
    global failures results
    lappend results [list $target $limit $measured [expr {$passed ? "pass" : "FAIL"}]]
    if {$passed} {
        puts "pass $target: $measured ($limit)"
    } else {
        puts "FAIL $target: $measured ($limit)"
        incr failures
    }
}

# Print the table and the verdict, and exit with it
proc print_verdict {} {
    global failures results
    puts ""
    puts [format "%-40s %-58s %-24s %s" Target Limit Measured Result]
    foreach result $results {
        puts [format "%-40s %-58s %-24s %s" {*}$result]
    }
    if {$failures > 0} {
        puts "TARGETS FAIL: $failures of [llength $results] targets missed or not measured"
        exit 1
    }
    puts "TARGETS PASS: [llength $results] targets met"
    exit 0
}

# Read the floorplan check's lines of each database, by level and stage
foreach entry $floorplan_logs {
    lassign [split $entry :] level stage log
    puts "reading the floorplan check of $level at $stage from $log"
    set lines($level,$stage) {}
    if {![file exists $log]} {
        set finished($level,$stage) 0
        continue
    }
    set file [open $log r]
    set lines($level,$stage) [split [read $file] \n]
    close $file
    set finished($level,$stage) [expr {[llength [lsearch -all -regexp $lines($level,$stage) {^floorplan check: }]] == 1}]
}

# Return the pass and FAIL lines of a rule in the named logs, or a failure
# when a log is missing, ended early or has no line of that rule
proc rule_lines {rule keys} {
    global lines finished
    set passes {}
    set fails {}
    set missing {}
    foreach key $keys {
        if {![info exists finished($key)] || !$finished($key)} {
            lappend missing "no finished check of [string map {, { at }} $key]"
            continue
        }
        set found 0
        foreach line $lines($key) {
            if {[regexp "^pass $rule: (.*)" $line -> text]} {
                lappend passes $text
                set found 1
            } elseif {[regexp "^FAIL $rule: (.*)" $line -> text]} {
                lappend fails $text
                set found 1
            }
        }
        if {!$found} {
            lappend missing "no $rule line at [string map {, { at }} $key]"
        }
    }
    return [list $passes $fails $missing]
}

# Judge rules of the floorplan check as one target
proc rule_target {target limit rules keys {figure_pattern ""}} {
    set passes {}
    set fails {}
    set missing {}
    foreach rule $rules {
        lassign [rule_lines $rule $keys] rule_passes rule_fails rule_missing
        lappend passes {*}$rule_passes
        lappend fails {*}$rule_fails
        lappend missing {*}$rule_missing
    }
    if {[llength $missing] > 0} {
        judge $target $limit [join $missing "; "] 0
    } elseif {[llength $fails] > 0} {
        judge $target $limit "[llength $fails] failures, first: [lindex $fails 0]" 0
    } else {
        set measured "[llength $passes] checks passed"
        if {$figure_pattern ne ""} {
            set figures {}
            foreach text $passes {
                if {[regexp $figure_pattern $text -> figure]} {
                    lappend figures $figure
                }
            }
            if {[llength $figures] == 0} {
                judge $target $limit "no figure in the [join $rules { and }] lines" 0
                return
            }
            set measured [join [lsort -unique $figures] ", "]
        }
        judge $target $limit $measured 1
    }
}

# Targets of a derivative's outline, from the floorplan check, with the
# limits of its outline targets. Sign-off judges its IR drop against the
# level's share.
if {$outline ne ""} {
    source $outline
    set both {combiner,floorplan combiner,placed}
    rule_target "die" "a rectangle, at most $outline_area_um2 um2" die $both {([0-9]+ um2)}
    rule_target "partition row" "$outline_partitions partitions $outline_partition_orient on the ADC edge" row $both
    rule_target "channel widths" "at most $outline_channel_um um" {row channels edges} $both
    rule_target "SRAMs" "$outline_srams SRAMs $outline_sram_orient on the phase edge, pins facing the band" \
        {orientation facing} $both
    rule_target "pin sides" "ADC and clk bottom, phase top, the rest left" pins {combiner,placed} {^([0-9]+ ports) checked}
    rule_target "keep-outs" "no row or cell in a halo or over a partition" {halo keepout} $both
    rule_target "routing layers" "up to $outline_top_layer" layers {combiner,placed} {routing levels ([0-9]+ to [0-9]+)}
    rule_target "utilization at the floorplan" "at most $outline_floorplan_utilization%" utilization \
        {combiner,floorplan} {^([0-9.]+%) at the floorplan}
    rule_target "utilization after placement" "at most $outline_placed_utilization%" utilization \
        {combiner,placed} {^([0-9.]+%) after placement}
    print_verdict
}

# Floorplan targets, from the floorplan check
rule_target "partition utilization at the floorplan" "53%, 51.5 to 54.5% accepted" utilization {channel,floorplan} \
    {^([0-9.]+%) at the floorplan}
rule_target "channel widths" "at most 40 um" {channels edges} {combiner,floorplan combiner,placed}
rule_target "notch share of the bounding box" "about a third, 30 to 40% accepted" notch \
    {combiner,floorplan combiner,placed} {^the notch is ([0-9.]+%)}
rule_target "pin sides" "ADC on the notch, phase on the top, AXI4-Lite on the left" pins \
    {channel,placed combiner,placed} {^([0-9]+ ports) checked}
rule_target "macro orientation" "SRAMs R0 or MX facing the band, partitions R0" orientation \
    {channel,floorplan channel,placed combiner,floorplan combiner,placed}
rule_target "routing layers" "partition to level 6 (TopMetal1), top to 7 (TopMetal2)" layers \
    {channel,placed combiner,placed} {routing levels ([0-9]+ to [0-9]+)}

# Static IR drop of each level, from a whole sign-off run only. Sign-off
# holds each level to its 1.5% share; the drops of the two levels add on
# each rail, so only their sum is judged here.
set signoff_reports $::env(TARGETS_SIGNOFF)
set drops [dict create]
set unread {}
foreach entry $signoff_reports {
    lassign [split $entry :] level report
    puts "reading the sign-off report of $level from $report"
    if {![file exists $report]} {
        lappend unread "no $report"
        continue
    }
    set file [open $report r]
    set text [read $file]
    close $file
    if {[catch {json::json2dict $text} data] || ![dict exists $data verdict] || ![dict exists $data not_run]} {
        lappend unread "$report is not a sign-off report"
        continue
    }
    set verdict [dict get $data verdict]
    set skipped [dict get $data not_run]
    if {$verdict in {PARTIAL ERROR} || [llength $skipped] > 0} {
        lappend unread "the run of $level is $verdict and left out [join $skipped {, }]"
        continue
    }
    if {![dict exists $data figures ir_drop_pct] || ![string is double -strict [dict get $data figures ir_drop_pct]]} {
        lappend unread "no ir_drop_pct in $report"
        continue
    }
    set drop [dict get $data figures ir_drop_pct]
    dict set drops $level $drop
    puts [format "IR drop of %s: %.3f%%" $level $drop]
}

# Add the two levels' drops against the rail's limit
set target "IR drop of both levels"
set missing {}
foreach level {channel combiner} {
    if {![dict exists $drops $level]} {
        lappend missing $level
    }
}
if {[llength $missing] > 0} {
    judge $target "3% a rail" "not run: [join $unread {; }]" 0
} else {
    set total [expr {[dict get $drops channel] + [dict get $drops combiner]}]
    judge $target "3% a rail" [format "%.3f%%" $total] [expr {$total <= 3.0}]
}

print_verdict
