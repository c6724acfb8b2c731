# Top-level picture of the core reset tree after the metal ECO

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef build/channel_eco/channel.lef
read_def $::env(IMAGE_DEF)
source flow/eco/metal_steps.tcl

# Find the tree from phase_valid's reset up to the bypass mux, and select
# its nets and the 48 flops of the output register
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match u_unwrap.phase_valid* [$inst getName]]} {
        set tree [buffer_tree [tree_root [[$inst findITerm RESET_B] getNet]]]
    }
}
foreach net $tree {
    select -type Net -name [$net getName] -highlight 0
}
select -type Inst -name {u_unwrap.phase_data*} -highlight 1
puts "highlighted [llength $tree] nets of the core reset tree"

# Show the band of the top level that holds the tree, with no other wires
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE_FILE)
exit
