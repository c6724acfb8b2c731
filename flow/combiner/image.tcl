# Top-level picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef [expr {[info exists ::env(IMAGE_PARTITION_LEF)] ? $::env(IMAGE_PARTITION_LEF) : "build/channel/channel.lef"}]
read_def $::env(IMAGE_DEF)

# Show cells, macros, pins and the notch's blockage; leave the grid out so
# the band stays readable. Below about 2,400 pixels across the die the
# viewer leaves the cells out.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
