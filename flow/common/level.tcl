# Build folder, constraints and kit of the level being laid out
#
# The released levels take the defaults. A speed grade's make rules name
# its own build folder (FLOW_BUILD), functional constraints (FLOW_SDC),
# partition views (FLOW_PARTITION_BUILD) and the kit update's folder
# (FLOW_KIT), whose banned masters, layer RC and extraction rules of each
# RC corner then replace the kit's.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc set_level {level} {
    global build sdc platform kit_update layer_rc partition_build
    set ::level $level
    set build [env_or FLOW_BUILD build/$level]
    set sdc [env_or FLOW_SDC constraints/$level/func.sdc]
    set partition_build [env_or FLOW_PARTITION_BUILD build/channel]
    set kit_update [env_or FLOW_KIT ""]
    if {$kit_update eq ""} {
        set layer_rc $platform/setRC.tcl
    } else {
        set layer_rc $kit_update/layer_rc.tcl
    }
}

# Extraction rules of one corner: the kit's single model, or the kit
# update's rules of the corner's RC
proc extraction_rules {corner} {
    global platform kit_update
    if {$kit_update eq ""} {
        return $platform/rcx_patterns.rules
    }
    return $kit_update/rcx.[dict get {slow max typ nom fast min} $corner].rules
}

# Bar the kit update's banned masters from every repair
proc bar_kit_update_cells {} {
    global kit_update
    if {$kit_update eq ""} {
        return
    }
    set channel [open $kit_update/banned.txt]
    set banned [split [string trim [read $channel]] \n]
    close $channel
    set_dont_use $banned
    puts "barred [llength $banned] banned masters of the kit update: [join $banned {, }]"
}

# Run a speed grade's own step at a named point of a stage script, from the
# folder that the grade's make rules name; the released levels have none
proc grade_step {name} {
    set folder [env_or FLOW_GRADE_STEPS ""]
    if {$folder ne "" && [file exists $folder/$name.tcl]} {
        puts "grade step $name"
        uplevel #0 [list source $folder/$name.tcl]
    }
}
