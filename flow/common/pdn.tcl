# Supply connections, SRAM grid and routing tracks

# Connect every supply pin; the SRAM array supply joins VDD
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps, joined up
# to the TopMetal1 stripes above them
proc add_sram_grid {sram} {
    define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE
    add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
    add_pdn_connect -grid sram -layers {Metal4 Metal5}
    add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# Make tracks on the cells' grid, 0.48 um across and 0.42 um up on Metal1 to
# Metal5 at both levels, so that a partition's edge pins lie on the top
# level's tracks
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
