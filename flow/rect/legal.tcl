# Rectangular derivative, after the first repairs

source flow/grade/legal.tcl

# Fix the SRAM output registers where legalization put them, and stop if
# one moved more than 40 um from its pin
set block [ord::get_db_block]
set registers {}
dict for {name point} $::target_points {
    if {[string match {u_prior.g_sram_output*} $name]} {
        lappend registers $name
    }
}
lassign [displacement_of {u_prior.g_sram_output*}] largest gone
if {[llength $registers] != 256 || $gone > 0 || $largest > 40.0} {
    flow_check_failed registers "[llength $registers] SRAM output registers, $gone removed, the farthest $largest um from its target"
}
foreach name $registers {
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "fixed 256 SRAM output registers, the farthest %.1f um from its target" $largest]
