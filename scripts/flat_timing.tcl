# Flat timing across the partitions

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef [dict create slow $::env(FLAT_PARTITION_SPEF_SLOW) fast $::env(FLAT_PARTITION_SPEF_FAST)]
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set report $::env(FLAT_REPORT)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set path_count 3

# Read both corners' views and the netlists of both levels, linked flat
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
foreach input [concat $partition_netlist [dict values $partition_spef] $top_netlist $top_spef] {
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
    if {$top_spef ne ""} {
        puts "reading $top_spef at the $corner corner"
        read_spef -corner $corner $top_spef
    }
}

# Time the functional mode with the top's constraints. Only a routed top has
# a clock tree, so the clocks stay ideal before that.
if {$top_spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc constraints/combiner/func.sdc
if {$top_spef ne ""} {
    set_propagated_clock [all_clocks]
    puts "clocks propagated through the trees of both levels"
} else {
    puts "note: the top has no parasitics and no clock tree, so its wires are ideal and the clocks are ideal"
}

# Fail on any driver without parasitics once the top is routed. Before
# that, every net that leaves a partition lacks the top's part, so the
# annotation is not judged.
set failures 0
if {$top_spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare {}
    foreach line [split $annotation \n] {
        set driver [string trim $line]
        if {$driver ne "" && ![string match Found* $driver]} {
            lappend bare $driver
        }
    }
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
        puts "FAIL parasitics: the annotation report could not be read"
        incr failures
    } elseif {[llength $bare] > 0} {
        puts "FAIL parasitics: [llength $bare] drivers have no parasitics, first [join [lrange $bare 0 3] {, }]"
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
close $file

if {$failures > 0} {
    puts "FLAT TIMING FAIL: $failures checks failed, report in $report"
    exit 1
}
puts "FLAT TIMING PASS: report in $report"
