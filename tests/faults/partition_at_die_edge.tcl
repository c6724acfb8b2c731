# deliberate test bug: channel 3 moved against the die's right edge

source flow/combiner/setup.tcl
read_db $build/place.odb

# Move the last partition right by the width of the channel beside it, so
# that its ADC pins face the die's edge
set inst [lindex [instances_of $partition] end]
set box [$inst getBBox]
set die [[ord::get_db_block] getDieArea]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + [$die xMax] - [$box xMax]}] [$box yMin]
$inst setPlacementStatus FIRM
puts "fault: [$inst getName] moved to x [ord::dbu_to_microns [[$inst getBBox] xMin]] um"

write_db $build/fault_die_edge.odb
