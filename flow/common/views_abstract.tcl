# Abstract view

source flow/common/views.tcl

# Block every layer in use over the partition's outline, as the top level
# was built against it
if {$level eq "channel"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "wrote $out/$level.lef"
    exit 0
}

# Block every layer of a rectangular top, which has no notch
if {[info exists ::env(VIEW_OUTLINE)] && $::env(VIEW_OUTLINE) eq "rectangle"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "wrote $out/$level.lef"
    exit 0
}

# Leave the notch open for the ADC. Its obstructions on every layer only
# keep the top level's own router out, so they are dropped here, and the L
# is given as the block's outline on the OVERLAP layer. The top level's
# shapes are grown until they merge, which keeps the notch clear.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
if {$notch eq ""} {
    puts "VIEW FAIL: no obstruction of the notch found in $::env(VIEW_DEF)"
    exit 1
}
lassign $notch notch_left notch_bottom notch_right notch_top
set overlap [[ord::get_db_tech] findLayer OVERLAP]
odb::dbObstruction_create $block $overlap [$die xMin] [$die yMin] $notch_left [$die yMax]
odb::dbObstruction_create $block $overlap $notch_left $notch_top [$die xMax] [$die yMax]
puts [format "notch left open: %.2f %.2f to %.2f %.2f um" {*}[lmap value $notch {ord::dbu_to_microns $value}]]

write_abstract_lef $out/$level.lef
puts "wrote $out/$level.lef"
