# Channel partition set-up

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
source flow/common/level.tcl
set_level channel

# Read the kit's views at one corner: slow, unless a timing view of another
# corner is being written, each in a session of its own. A stage that
# repairs hold sets both corners before it comes here.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set corner_libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
if {[info exists corners]} {
    define_corners {*}$corners
    foreach name $corners {
        lassign [dict get $corner_libs $name] cell_lib sram_lib
        read_liberty -corner $name $platform/lib/$cell_lib.lib
        read_liberty -corner $name $platform/lib/${sram}_$sram_lib.lib
    }
} else {
    set corners [list $corner]
    lassign [dict get $corner_libs $corner] cell_lib sram_lib
    read_liberty $platform/lib/$cell_lib.lib
    read_liberty $platform/lib/${sram}_$sram_lib.lib
}

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/pdn.tcl
source flow/common/checks.tcl
source flow/common/steps.tcl

# Bar cells that repair must not pick
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
bar_kit_update_cells
grade_step setup
