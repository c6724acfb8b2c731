# Rectangular derivative, before global placement

set block [ord::get_db_block]
set band_low Inf
set band_high -Inf
foreach row [$block getRows] {
    if {[string match band_* [$row getName]]} {
        set band_low [expr {min($band_low, [[$row getBBox] yMin])}]
        set band_high [expr {max($band_high, [[$row getBBox] yMax])}]
    }
}
set die [$block getDieArea]

# Block the channels between and above the partitions outright while the
# top's cells are placed. The flow blocks only the channel rows, and cells
# left in a channel above its rows were legalized into them, pulling link
# multiplexers into the channels and the other partitions' links down to
# them.
set partition_boxes [lsort -integer -index 0 [lmap inst [instances_of $partition] {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMax]
}]]
set left [$die xMin]
foreach box $partition_boxes {
    odb::dbBlockage_create $block $left [$die yMin] [lindex $box 0] $band_low
    set left [lindex $box 1]
    set top [lindex $box 2]
}
odb::dbBlockage_create $block $left [$die yMin] [$die xMax] $band_low
odb::dbBlockage_create $block [$die xMin] $top [$die xMax] $band_low

# Keep the logic out of the band under the SRAM pairs, apart from the rows
# next to the SRAM pins, and out of the rows beside the outer SRAMs, until
# global placement is done. Timing pulled a third of the logic towards
# the outer partitions' links, and the band under the pairs, which carries
# those links and the SRAM buses, overflowed the global route.
set pin_rows [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set srams [instances_of $sram]
foreach {first last} {0 1 2 3} outer {left right} {
    set low [[[lindex $srams $first] getBBox] xMin]
    set high [[[lindex $srams $last] getBBox] xMax]
    odb::dbBlockage_create $block $low $band_low $high [expr {$band_high - $pin_rows}]
    if {$outer eq "left"} {
        odb::dbBlockage_create $block [$die xMin] $band_high $low [$die yMax]
    } else {
        odb::dbBlockage_create $block $high $band_high [$die xMax] [$die yMax]
    }
}
