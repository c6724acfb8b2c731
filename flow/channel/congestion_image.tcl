# Channel partition congestion map

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

# Load the overflowing gcell edges as markers. The route writes no report
# when it leaves no overflow, and make deletes the last one before it runs.
if {[file exists $::env(CONGESTION_REPORT)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_REPORT)]
    puts "[$markers getMarkerCount] overflowing gcell edges"
    gui::select_marker_category $markers
} else {
    puts "no overflowing gcell edge"
}

# Show the supply grid and the markers alone, without cells or signal wires
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

# Frame the band, which holds every row until fill, with a gcell or so to spare
set block [ord::get_db_block]
set low [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
set high [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMax}]] end]
set margin 12.0
set area [list 0 [expr {[ord::dbu_to_microns $low] - $margin}] [ord::dbu_to_microns [[$block getDieArea] xMax]] \
    [expr {[ord::dbu_to_microns $high] + $margin}]]
save_image -area $area -width 1200 $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
exit
