# Power revision, after global placement of either level

source flow/grade/placed.tcl
source flow/lp/steps.tcl
place_sram_data_gates
