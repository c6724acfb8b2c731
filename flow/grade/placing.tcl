# Speed grade, before the top's global placement: keep a free site on each
# side of every cell, because the hold buffers at the SRAMs' pins overflowed
# the band's lowest and highest gcells by up to 18 tracks without it, and by
# one track with a site on the right alone

if {$::level eq "combiner"} {
    set_placement_padding -global -left 1 -right 1
}
