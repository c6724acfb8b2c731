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

# Put each SRAM output register under its output pin, in the two band rows
# next to the SRAM, alternating between them because a scan flop is wider
# than the pins' pitch. Timing-driven placement pulled them towards the
# word multiplexer in the middle, up to 1.3 mm from their pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_high -Inf
foreach row [$block getRows] {
    if {[string match band_* [$row getName]]} {
        set band_high [expr {max($band_high, [[$row getBBox] yMax])}]
    }
}
set targets [open $build/grade_targets.txt a]
set registers 0
set dropped 0
foreach inst [instances_of $sram] {
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        set buffers {}
        set register NULL
        while {$register eq "NULL"} {
            set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $loads] != 1} {
                flow_check_failed registers "[$inst getName]/A_DOUT\[$bit\] reaches [llength $loads] loads on [$net getName]"
            }
            set load [lindex $loads 0]
            set cell [$load getInst]
            if {[[$load getMTerm] getName] eq "D"} {
                set register $cell
            } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [llength $buffers] < 4} {
                lappend buffers $cell
                set net [[$cell findITerm X] getNet]
            } else {
                flow_check_failed registers "[$inst getName]/A_DOUT\[$bit\] reaches [$cell getName], not a register"
            }
        }

        # Drop the buffers that placement put between the pin and the
        # register, since the register now stands at the pin
        if {[llength $buffers] > 0} {
            set data [$register findITerm D]
            $data disconnect
            $data connect [$iterm getNet]
            foreach buffer $buffers {
                set output_net [[$buffer findITerm X] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output_net
                incr dropped
            }
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
        set y [expr {$band_high - (1 + $bit % 2) * $row_height}]
        $register setLocation $x $y
        puts $targets "[$register getName] $x $y"
        incr registers
    }
}
close $targets
puts "placed $registers SRAM output registers under their pins and dropped $dropped buffers before them"
