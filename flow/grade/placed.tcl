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
    if {$driver eq "NULL" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
        flow_check_failed reset "the phase_data flops' reset comes from [expr {$driver eq "NULL" ? "no cell" : [[$driver getInst] getName]}], not the synchronizer's bypass mux"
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
    set gone [dict create]
    foreach net [lsort -unique $old_nets] {
        while {![dict exists $gone $net] && $net ne $root && [net_fanout $net] == 0} {
            set buffer [[net_driver $net] getInst]
            set input [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            dict set gone $net 1
            incr removed
            set net $input
        }
    }
    puts "hung [llength $pins] phase_data resets on reset_branch at [$root getName], the root of the core reset,\
        and removed $removed buffers that drove only them"

    # Give the partitions' reset inputs a trunk of their own at the same
    # root: a strong buffer beside the bypass mux drives a net on the top
    # metals to one buffer in the channel beside each partition's reset
    # input. Through the core reset tree, or buffered by the repairs on the
    # lower metals, the far partitions' resets came 4.1 to 4.7 ns after the
    # synchronizer's clock, over their budget of 4.0 ns.
    set partition_pins [lmap inst [instances_of_master $::partition] {$inst findITerm rst_n}]
    foreach pin $partition_pins {
        if {[tree_root [$pin getNet]] ne $root} {
            flow_check_failed reset "[$pin getName] is not on the core reset"
        }
    }
    lassign [[$driver getInst] getLocation] root_x root_y
    set trunk_buffer [add_cell reset_partitions sg13g2_buf_8 $root_x $root_y]
    set trunk [odb::dbNet_create $block reset_partitions_net]
    [$trunk_buffer findITerm A] connect $root
    [$trunk_buffer findITerm X] connect $trunk
    set reset_cells [list $trunk_buffer]
    foreach pin $partition_pins index {0 1 2 3} {
        lassign [pin_xy $pin] x y
        set buffer [add_cell reset_partition_$index sg13g2_buf_4 [expr {$x - [ord::microns_to_dbu 20]}] $y]
        set net [odb::dbNet_create $block reset_partition_${index}_net]
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm X] connect $net
        $pin disconnect
        $pin connect $net
        lappend reset_cells $buffer
    }
    foreach cell $reset_cells {
        $cell setDoNotTouch 1
    }
    $trunk setDoNotTouch 1
    puts "hung the reset inputs of [llength $partition_pins] partitions on a trunk from reset_partitions"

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

# Place the SRAM output registers under their pins
place_sram_registers [expr {$::level eq "combiner" ? "band_*" : "*"}]
