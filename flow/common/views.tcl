# Hand-off view set-up

set level $::env(VIEW_LEVEL)
set out $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set partition channel
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]

# Stop on a missing input, so that no view is written from a partial design
proc require_file {path} {
    if {![file exists $path]} {
        puts "VIEW FAIL: $path is missing"
        exit 1
    }
}

# Read the kit's views at one corner and, at the top level, the partition's
# views of the same variant
set corner_libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_libs $corner] cell_lib sram_lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/$cell_lib.lib
read_liberty $platform/lib/${sram}_$sram_lib.lib
if {$level eq "combiner"} {
    set partition_views $::env(VIEW_PARTITION_DIR)
    require_file $partition_views/$partition.lef
    require_file $partition_views/${partition}_$corner.lib
    read_lef $partition_views/$partition.lef
    read_liberty $partition_views/${partition}_$corner.lib
}

# Read the routed layout
require_file $::env(VIEW_DEF)
read_def $::env(VIEW_DEF)
puts "read $::env(VIEW_DEF) at the $corner corner"

source flow/common/checks.tcl

# Read one mode's constraints as the routed block is timed: the port
# budgets count from the mean clock arrival through the built tree
proc read_mode_constraints {mode spef} {
    global level
    require_file $spef
    set ::clock_tree_built 1
    set folder [expr {[info exists ::env(VIEW_CONSTRAINTS)] ? $::env(VIEW_CONSTRAINTS) : "constraints/$level"}]
    read_constraints $folder/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}
