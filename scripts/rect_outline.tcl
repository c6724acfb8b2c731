# Rectangular derivative outline targets

# Die: a rectangle with no blockage over a corner, within the outline goal
set outline_area_um2 9400000

# Partitions: R0, in a row on the ADC edge, with a channel before each and
# one at the right edge
set outline_partitions 4
set outline_partition_orient R0
set outline_channel_um 40.0

# SRAMs: R0 on the phase edge, so that their pins face the band below
set outline_srams 4
set outline_sram_orient R0

# Ports by edge, first match wins. A port that no pattern matches fails.
set outline_pin_edges {
    {^adc[0-3]_(data|start)} bottom
    {^clk$} bottom
    {^phase_(data|valid)} top
    {^axi_} left
    {^(cfg_clk|cfg_rst_n|rst_n)$} left
    {^(scan_en|scan_in|scan_out|test_mode)} left
}
set outline_top_layer TopMetal2

# Utilization of the open rows. The rows are set by the partitions' row
# below and the SRAM row above, not by the logic, so no lower bound is
# set and the die area bounds the waste instead.
set outline_floorplan_utilization 60
set outline_placed_utilization 70

# Floorplan rules that fix the macro places: channels on whole sites across
# and whole rows up, the band's rows, the clearance between the band and
# the SRAMs, the gap between their halos and the band, and the reach of the
# top logic beyond the left edges of the middle partitions
set outline_band_rows 20
set outline_sram_clearance_um 7.0
set outline_halo_gap_um 1.0
set outline_logic_margin_um 60.0
