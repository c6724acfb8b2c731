# Synthesis of one level

# Take the top, output folder, SDC, black boxes (a hardened partition at the
# top level) and sources, from the project's root
lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Fix the thread count so that runs repeat exactly
set_thread_count 4

# Read the slow corner, SRAM last
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# Bar scan flops (added by the layout flow), clock gates (instantiated only),
# tri-states, latches and cells that are not logic
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl?* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# On the kit update (a speed grade names its folder), bar its banned masters
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
    set banned [split [string trim [read [open $::env(FLOW_KIT)/banned.txt]]] \n]
    set_dont_use $banned
    puts "barred [llength $banned] banned masters of the kit update: [join $banned {, }]"
}

# Keep every register of the RTL, stored true, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$sources

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

file mkdir $out_dir
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

# Count cells, all and without buffers, inverters and ties
set all 0
set logic 0
foreach cell [get_cells *] {
    incr all
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
    if {[string match *tie* [get_property $cell ref_name]]} continue
    incr logic
}
set buffers_only 0
foreach cell [get_cells *] {
    if {[get_property $cell is_buffer] || [string match *tie* [get_property $cell ref_name]]} continue
    incr buffers_only
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells $all"
puts $counts "cells_without_buffers_ties $buffers_only"
puts $counts "cells_without_buffers_inverters_ties $logic"
close $counts
puts "cells: $all, without buffers and ties: $buffers_only"
