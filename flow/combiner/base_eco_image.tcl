# Top-level picture of the spare cells and the output register's reset branch

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef build/channel_eco/channel.lef
read_def $::env(IMAGE_DEF)

# Select the spare cells, the output register and the nets of its branch
select -type Inst -name {spare_*} -highlight 2
select -type Inst -name {u_unwrap.phase_data*} -highlight 1
set branch [lsearch -all -inline -glob [lmap net [[ord::get_db_block] getNets] {$net getName}] reset_branch*]
foreach name $branch {
    select -type Net -name $name -highlight 0
}
puts "highlighted [llength $branch] nets of the reset branch"

# Show the band with no other wires
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE_FILE)
exit
