# Speed grade, in every stage of the top: keep a free site right of every
# cell at each placement and legalization, because the hold buffers at the
# SRAMs' pins overflowed the band's lowest and highest gcells by up to 18
# tracks without it

if {$::level eq "combiner"} {
    set_placement_padding -global -right 1
}

# Keep the die's routing settings in the top's two band rows next to each
# SRAM row, where the SRAM output registers stand under the pins. With the
# band's cut there, the horizontal edges beside the lower and upper SRAMs'
# pins overflowed by one track each.
set ::band_route_inset 7.56

# Aim the top's cfg_clk chain 0.1 ns past core_clk at the slow corner on
# the placement estimates. The routes put cfg_clk's registers 0.11 to
# 0.13 ns ahead of that estimate at the slow corner on sign-off's
# parasitics (0.127 and 0.112 ns at the slow and fast corners with the aim
# at zero), and one more buffer in the chain takes about 0.1 ns off at the
# slow corner and 0.04 ns at the fast one.
if {$::level eq "combiner" && [env_or FLOW_FLOORPLAN ""] eq ""} {
    set ::cfg_clk_target_offset -0.1
}

# Price the vias as the extraction for sign-off does
set ::kit_layer_rc $layer_rc
set layer_rc flow/rect/layer_rc.tcl
