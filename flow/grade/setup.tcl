# Speed grade, in every stage of the top: keep a free site right of every
# cell at each placement and legalization, because the hold buffers at the
# SRAMs' pins overflowed the band's lowest and highest gcells by up to 18
# tracks without it

if {$::level eq "combiner"} {
    set_placement_padding -global -right 1
}
