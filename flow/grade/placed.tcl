# Speed grade, after global placement of either level: the top's output
# register on its own reset branch, and the spare groups. Every new cell
# waits at its target point for legalization, which the next step checks
# against the points kept here.

source flow/grade/steps.tcl
set ::target_points [dict create]
set block [ord::get_db_block]


if {$::level eq "combiner"} {
    # Hang the output register's flops on a buffer of their own at the core
    # reset's root, the synchronizer's bypass mux, so that the repairs build
    # them a branch apart from the other core reset loads
    set flops [lmap inst [$block getInsts] {
        expr {[string match {u_unwrap.phase_data\\\[*} [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $flops] != 48} {
        flow_check_failed reset "found [llength $flops] phase_data flops, expected 48"
    }
    set pins [lmap flop $flops {$flop findITerm RESET_B}]
    set root [tree_root [[lindex $pins 0] getNet]]
    set driver [net_driver $root]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_mux2_1"} {
        flow_check_failed reset "the phase_data flops' reset is not driven by the synchronizer's bypass mux"
    }
    set old_nets {}
    foreach pin $pins {
        if {[tree_root [$pin getNet]] ne $root} {
            flow_check_failed reset "the phase_data flops' resets come from more than one root"
        }
        lappend old_nets [$pin getNet]
    }
    add_load_buffer reset_branch sg13g2_buf_4 $root $pins
    [$block findInst reset_branch] setDoNotTouch 1

    # Remove the synthesis buffers that drove only those flops
    set removed 0
    foreach net [lsort -unique $old_nets] {
        while {$net ne $root && [net_fanout $net] == 0} {
            set buffer [[net_driver $net] getInst]
            set input [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
            set net $input
        }
    }
    puts "hung [llength $pins] phase_data resets on reset_branch at [$root getName], the root of the core reset,\
        and removed $removed buffers that drove only them"

    # Spares: a grid of eight by three over the band, and one group 20 um
    # left of each partition's reset input, in the channel before it
    set points [grid_points band_ 8 3 band_*]
    foreach inst [instances_of_master $::partition] {
        lassign [pin_xy [$inst findITerm rst_n]] x y
        lappend points [string range [$inst getName] 2 end] [expr {$x - [ord::microns_to_dbu 20]}] $y
    }
} else {
    # Spares: a grid of eight by two over the band
    set points [grid_points band_ 8 2]
}
add_spares $points
global_connect

# Keep the target points for the check after legalization
set targets [open $build/grade_targets.txt w]
dict for {name point} $::target_points {
    puts $targets "$name $point"
}
close $targets
