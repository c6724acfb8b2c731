# Rectangular derivative, after global placement

# Open the channels, the band under the SRAM pairs and the rows beside the
# outer SRAMs, whose blockages were the only ones left
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Lift every cell that global placement left below the band, in a channel
# or over a partition, to the band's lowest row before legalization. The
# placer ends with some overlap of blocked areas, and the legalizer would
# put those cells in the nearest channel rows.
set block [ord::get_db_block]
set band_low Inf
set band_left Inf
set band_right -Inf
foreach row [$block getRows] {
    if {[string match band_* [$row getName]]} {
        set box [$row getBBox]
        set band_low [expr {min($band_low, [$box yMin])}]
        set band_left [expr {min($band_left, [$box xMin])}]
        set band_right [expr {max($band_right, [$box xMax])}]
    }
}
set lifted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y < $band_low} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {min(max($x, $band_left), $band_right - $width)}] $band_low
        incr lifted
    }
}
puts "lifted $lifted cells from below the band to its lowest row"

source flow/grade/placed.tcl

# Move the status flag registers and the gates before them to the middle of
# the logic. Placement drew them to the configuration registers at the left
# edge, 4.6 mm from the status outputs of channel 3, over the 3.4 mm that the
# partitions' line drivers are sized for.
set srams [instances_of $sram]
set middle_x [expr {([[[lindex $srams 1] getBBox] xMax] + [[[lindex $srams 2] getBBox] xMin]) / 2}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match {u_flags.status*} [$inst getName]]} {
        continue
    }
    set cells [list $inst]
    set net [[$inst findITerm D] getNet]
    for {set level 0} {$level < 3} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            break
        }
        lappend cells [$driver getInst]
        set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set net [[lindex $inputs 0] getNet]
    }
    foreach cell $cells {
        lassign [$cell getLocation] x y
        $cell setLocation $middle_x $y
        incr moved
    }
}
puts "moved $moved status flag registers and gates to the middle of the logic"
