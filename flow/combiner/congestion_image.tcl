# Top-level congestion map

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef build/channel/channel.lef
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

# Show the partitions, SRAMs, TopMetal2 straps and the markers, without
# cells, signal wires or the lower layers of the grid
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible false
}

# Frame the whole die
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1600 $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
exit
