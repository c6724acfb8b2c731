# Speed grade, after the first repairs and legalization of either level:
# replace the tie nets that the repairs built, buffers and all, by local
# tie cells that later repairs keep, legalize them, check how far the tie
# and spare cells moved from their target points, and fix the spares

source flow/grade/steps.tcl
set ::target_points [dict create]
set targets [open $build/grade_targets.txt]
foreach line [split [string trim [read $targets]] \n] {
    lassign $line name x y
    dict set ::target_points $name [list $x $y]
}
close $targets
localize_ties
detailed_placement
fix_spares
check_placement -verbose

# Fix the SRAM output registers
fix_sram_registers [expr {$::level eq "combiner" ? {u_prior.g_sram_output*} : {u_access.gen_bank*}}]
