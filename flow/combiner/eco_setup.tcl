# Top-level ECO set-up

set build build/combiner
set sdc constraints/combiner/func.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set partition channel
set partition_views build/channel_eco

# Read the kit's views and the partition's views after its ECO at both
# corners. The partition's abstract is the frozen one's, since its ECO keeps
# pins and outline.
set corners {slow fast}
set corner_libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_lef $partition_views/$partition.lef
define_corners {*}$corners
foreach name $corners {
    lassign [dict get $corner_libs $name] cell_lib sram_lib
    read_liberty -corner $name $platform/lib/$cell_lib.lib
    read_liberty -corner $name $platform/lib/${sram}_$sram_lib.lib
    read_liberty -corner $name $partition_views/${partition}_$name.lib
}

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/common/steps.tcl
source flow/eco/steps.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
