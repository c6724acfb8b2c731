# AXI4-Lite feed-through paths of the routed top level

set database $::env(AXI_DB)
set spef $::env(AXI_SPEF)
set partition_views $::env(AXI_PARTITION_VIEWS)
set report $::env(AXI_REPORT)
set sdc constraints/combiner/func.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set partition channel
set valid_ports {axi_awvalid axi_wvalid}
set ready_ports {axi_awready axi_wready}
set input_delay 9.0
set output_delay 9.0
set failures 0

# Stop on an input that is missing, before anything is read
foreach input [list $database $spef $sdc $partition_views/$partition.lef $partition_views/${partition}_slow.lib] {
    if {![file exists $input]} {
        puts "AXI PATHS FAIL: $input is missing"
        exit 1
    }
}

# Read the slow corner's views, the routed top and its parasitics
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_lef $partition_views/$partition.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty $partition_views/${partition}_slow.lib
source flow/common/checks.tcl
source scripts/parasitics.tcl
read_db $database
read_spef $spef

# Stop on any driver that the parasitics leave out, since its wire would
# count as ideal
set problem [dict get [unannotated_drivers $spef] problem]
if {$problem ne ""} {
    puts "FAIL parasitics: $problem"
    puts "AXI PATHS FAIL: no parasitics to time with"
    exit 1
}
puts "every driver has parasitics"

# Read the functional constraints with the tree built, so that the port
# budgets count from the mean cfg_clk arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
puts "timing $database with $spef at the slow corner"

# Check that cfg_clk is propagated, since the budgets count from its registers
set config_clock [lindex [get_clocks cfg_clk] 0]
if {$config_clock eq "" || ![sta::Clock_is_propagated $config_clock]} {
    puts "FAIL cfg_clk is not propagated, so the port budgets do not count from its registers"
    incr failures
}

# Time each path from a valid input to a ready output. The period splits
# into the two port budgets, the uncertainty, the launch latency (with the
# input's drive) less the capture latency, the block's own delay and the
# slack.
set file [open $report w]
puts $file "AXI4-Lite feed-through paths of $database with $spef, slow corner"
set period [expr {[get_property $config_clock period]}]
set worst {}
foreach valid $valid_ports {
    foreach ready $ready_ports {
        set path [lindex [find_timing_paths -from [get_ports $valid] -to [get_ports $ready] -path_delay max] 0]
        if {$path eq "" || [$path is_unconstrained] || ![$path is_output_delay]} {
            puts "FAIL $valid -> $ready: no constrained path"
            incr failures
            continue
        }
        set points [$path points]
        set start [lindex $points 0]
        if {[get_full_name [$start pin]] ne $valid} {
            puts "FAIL $valid -> $ready: the path starts at [get_full_name [$start pin]]"
            incr failures
            continue
        }
        set input_arrival [expr {[$start arrival] * 1e9}]
        set arrival [expr {[$path data_arrival_time] * 1e9}]
        set required [expr {[$path required] * 1e9}]
        set slack [expr {[$path slack] * 1e9}]
        set block [expr {$arrival - $input_arrival}]
        set launch [expr {$input_arrival - $input_delay}]
        set capture [expr {[$path target_clk_delay] * 1e9}]
        set uncertainty [expr {([$path target_clk_arrival] - [$path margin]) * 1e9 - $required}]
        set outside [expr {$input_delay + $output_delay + $slack}]
        set line [format "path %s -> %s slack_ns %.3f block_ns %.3f launch_ns %.3f capture_ns %.3f uncertainty_ns %.3f outside_ns %.3f cells %d" \
            $valid $ready $slack $block $launch $capture $uncertainty $outside [expr {([llength $points] - 2) / 2}]]
        puts $line
        puts $file $line
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $valid $ready $block $outside]
        }
        if {$slack < 0} {
            puts "FAIL $valid -> $ready: slack [format %.3f $slack] ns"
            incr failures
        }
    }
}

# Write the worst of the four in full, with both clock trees
if {$worst ne ""} {
    lassign $worst slack valid ready block outside
    puts [format "worst feed-through %s -> %s: %.3f ns in the block of the %.1f ns period, slack %.3f ns, %.3f ns left outside" \
        $valid $ready $block $period $slack $outside]
    sta::redirect_string_begin
    report_checks -from [get_ports $valid] -to [get_ports $ready] -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
    puts $file [sta::redirect_string_end]
}

# Compare with the worst setup path of the whole top, and name the worst
# path that is not a feed-through
set feedthrough_ports [concat $valid_ports $ready_ports]
set top_worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set other ""
foreach path [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack] {
    if {[get_full_name [$path startpoint]] ni $feedthrough_ports || [get_full_name [$path pin]] ni $feedthrough_ports} {
        set other $path
        break
    }
}
if {$top_worst eq "" || $other eq ""} {
    puts "FAIL top: no setup path found"
    incr failures
} else {
    foreach {label path} [list "worst setup of the top" $top_worst "worst setup outside the feed-throughs" $other] {
        set line [format "%s %.3f ns: %s -> %s" $label [expr {[$path slack] * 1e9}] \
            [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        puts $line
        puts $file $line
    }
}
close $file

if {$failures > 0} {
    puts "AXI PATHS FAIL: $failures checks failed, report in $report"
    exit 1
}
puts "AXI PATHS DONE: report in $report"
