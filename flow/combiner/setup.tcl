# Top-level set-up

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set partition channel
source flow/common/level.tcl
set_level combiner

# Read the kit's views and the partition's abstract, at the slow corner
# alone unless a stage that repairs hold sets both corners before it comes
# here. The partition's timing view of each corner goes with the kit's.
set corner_libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_lef $partition_build/$partition.lef
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach name $corners {
    lassign [dict get $corner_libs $name] cell_lib sram_lib
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    read_liberty {*}$corner_option $platform/lib/$cell_lib.lib
    read_liberty {*}$corner_option $platform/lib/${sram}_$sram_lib.lib
    read_liberty {*}$corner_option $partition_build/${partition}_$name.lib
}

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/pdn.tcl
source flow/common/checks.tcl
source flow/common/steps.tcl

# Return the instances of one master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Return the width and height of a master in microns
proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Return the nets of the links and status flags that the partitions drive,
# each from a line driver sized for 800 fF. The scan outputs are left out,
# because their drivers are sized for the next partition's pin alone.
proc partition_link_nets {} {
    set nets {}
    foreach inst [instances_of $::partition] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"
                && ![string match scan_out* [[$iterm getMTerm] getName]]} {
                lappend nets [$net getName]
            }
        }
    }
    return [get_nets $nets]
}

# Bar cells that repair must not pick
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
bar_kit_update_cells
grade_step setup
