# Power estimate of a layout stage at the typical corner
#
# Takes the workload's activity at the ports and register outputs from a
# sign-off run of the same level (ESTIMATE_ACTIVITY, its activity.tcl), and
# propagates it through the logic, since the stage's own cells have no run
# of their own. Macro pins and the generated cells of the other netlist are
# left to the propagation.

set level $::env(ESTIMATE_LEVEL)
set stage $::env(ESTIMATE_STAGE)
set ::env(VIEW_CORNER) typ
source flow/$level/setup.tcl
if {$stage eq "detail" || $stage eq "place" || $stage eq "resize"} {
    load_stage $stage
} else {
    load_stage_with_tree $stage
}
source $layer_rc
set wires [expr {$stage eq "route" ? "global_routing" : "placement"}]
if {$stage eq "final"} {
    read_spef $build/final_typ.spef
    set wires extracted
} elseif {$wires eq "global_routing"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Read the workload's activity
set activity_file $::env(ESTIMATE_ACTIVITY)
set channel [open $activity_file]
set annotated 0
set skipped 0
foreach line [split [read $channel] \n] {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        continue
    }
    set name [string map {\\ {}} $name]
    if {[string first . $name] < 0} {
        set port [get_ports -quiet $name]
        if {[llength $port] == 1} {
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
            incr annotated
        }
        continue
    }
    if {![string match {*.Q} $name] && ![string match {*.Q_N} $name]} {
        continue
    }
    set dot [string last . $name]
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$dot - 1}]]]
    set pin [get_pins -quiet $instance/[string range $name [expr {$dot + 1}] end]]
    if {[llength $pin] == 1} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    } else {
        incr skipped
    }
}
close $channel
puts "annotated $annotated ports and register outputs, $skipped register outputs not in this netlist"
if {$annotated < 100} {
    puts "Error: only $annotated activities matched this netlist"
    exit 1
}

# Report the power by group and in total
set report $build/$stage.power.rpt
report_power > $report
set channel [open $report]
set total ""
foreach line [split [read $channel] \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        break
    }
}
close $channel
if {$total eq ""} {
    puts "Error: no total in $report"
    exit 1
}
puts [read [open $report]]
puts [format "power estimate %s %s on %s wires: %.3f mW" $level $stage $wires [expr {$total * 1e3}]]
