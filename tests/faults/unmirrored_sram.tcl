# deliberate test bug: a bottom SRAM left unmirrored

source flow/channel/setup.tcl
read_db $build/detail.odb

# Turn the lowest SRAM to R0, so that its pins face the partition's edge
set lowest ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ($lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin])} {
        set lowest $inst
    }
}
set x [[$lowest getBBox] xMin]
set y [[$lowest getBBox] yMin]
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setLocation $x $y
$lowest setPlacementStatus FIRM
puts "fault: [$lowest getName] turned to R0"

write_db $build/fault_unmirrored.odb
