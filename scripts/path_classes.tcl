# Worst setup path of each path class

set level $::env(PATHS_LEVEL)
set stage $::env(PATHS_STAGE)
set database $::env(PATHS_DB)
set sdc $::env(PATHS_SDC)
set report $::env(PATHS_REPORT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set partition channel
set failures 0

# Path classes of each level. A class is one or more path selections, each
# a list of find_timing_paths options with the kind and names of the objects
# that they take, and its worst path is the worst over its selections. Every
# name must match an object of the netlist.
dict set level_classes channel {
    sram_read {
        {-through pins u_sram*.u_macro/A_DOUT*}
    }
    sram_address_data {
        {-to pins {u_sram*.u_macro/A_ADDR* u_sram*.u_macro/A_DIN* u_sram*.u_macro/A_BM* u_sram*.u_macro/A_WEN
            u_sram*.u_macro/A_MEN u_sram*.u_macro/A_REN}}
    }
    estimate_update {
        {-to cells u_update.*}
    }
    window_accumulator {
        {-to cells u_accumulator.*}
        {-from cells {u_accumulator.sum_* u_rotation.rotated_*} -to cells u_link.*}
    }
    conjugate_multiply {
        {-to cells {u_reference.u_multiply.* u_rotation.u_multiply.*}}
        {-from cells {u_reference.u_multiply.* u_rotation.u_multiply.*}}
    }
    link {
        {-to ports {link_valid link_first link_gauge link_re link_im}}
        {-from ports link_ready}
    }
    adc_inputs {
        {-from ports {adc_data adc_start}}
    }
    every_path {
        {}
    }
}
dict set level_classes combiner {
    sram_read {
        {-through pins u_prior*.u_macro/A_DOUT*}
    }
    sram_address_data {
        {-to pins {u_prior*.u_macro/A_ADDR* u_prior*.u_macro/A_DIN* u_prior*.u_macro/A_BM* u_prior*.u_macro/A_WEN
            u_prior*.u_macro/A_MEN u_prior*.u_macro/A_REN}}
    }
    link {
        {-through pins {u_channel*/link_valid u_channel*/link_first u_channel*/link_gauge* u_channel*/link_re*
            u_channel*/link_im*}}
        {-to pins u_channel*/link_ready}
    }
    partition_reset {
        {-to pins u_channel*/rst_n}
    }
    normalizer {
        {-from cells u_normalizer.* -to cells u_normalizer.*}
    }
    conjugate_multiply {
        {-to cells u_multiplier.*}
    }
    cordic {
        {-to cells u_cordic.*}
    }
    unwrap {
        {-to cells u_unwrap.*}
    }
    axi_feedthrough {
        {-from ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}
            -to ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}}
    }
    adc_inputs {
        {-from ports {adc0_data adc0_start adc1_data adc1_start adc2_data adc2_start adc3_data adc3_start}}
    }
    phase_outputs {
        {-to ports {phase_valid phase_data}}
    }
    every_path {
        {}
    }
}
if {![dict exists $level_classes $level]} {
    puts "PATH CLASSES FAIL: no classes for level $level"
    exit 1
}
set classes [dict get $level_classes $level]

# Stop on an input that is missing, before anything is read
set inputs [list $database $sdc]
switch $stage {
    placed {
        set layer_rc $::env(PATHS_LAYER_RC)
        lappend inputs $layer_rc
    }
    routed {
        set spef $::env(PATHS_SPEF)
        lappend inputs $spef
    }
    default {
        puts "PATH CLASSES FAIL: stage $stage is neither placed nor routed"
        exit 1
    }
}
if {$level eq "combiner"} {
    set partition_views $::env(PATHS_PARTITION_VIEWS)
    lappend inputs $partition_views/$partition.lef $partition_views/${partition}_slow.lib
}
foreach input $inputs {
    if {![file exists $input]} {
        puts "PATH CLASSES FAIL: $input is missing"
        exit 1
    }
}

# Read the slow corner's views and the database
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
if {$level eq "combiner"} {
    read_lef $partition_views/$partition.lef
    read_liberty $partition_views/${partition}_slow.lib
}
source flow/common/checks.tcl
source scripts/parasitics.tcl
read_db $database

# Estimate the placed wires with the layer RC. The clocks stay ideal, since
# the tree is not built yet.
if {$stage eq "placed"} {
    read_constraints $sdc
    source $layer_rc
    estimate_parasitics -placement
    puts "timing $database with placement estimates from $layer_rc, ideal clocks, at the slow corner"
}

# Read the routed wires' parasitics, and fail on any driver that they leave
# out, since its wire would count as ideal
if {$stage eq "routed"} {
    read_spef $spef
    set annotation [unannotated_drivers $spef]
    if {[dict get $annotation problem] ne ""} {
        puts "FAIL parasitics: [dict get $annotation problem]"
        puts "PATH CLASSES FAIL: no parasitics to time with"
        exit 1
    }
    set unloaded [dict get $annotation passed_over]
    puts "every driver has parasitics, $unloaded drivers without a load passed over"

    # Read the constraints with the tree built, so that the port budgets
    # count from the mean clock arrival at the registers
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    foreach clock [all_clocks] {
        if {![sta::Clock_is_propagated $clock]} {
            puts "FAIL [get_name $clock] is not propagated"
            incr failures
        }
    }
    puts "timing $database with $spef, clocks propagated, at the slow corner"
}

# Return the objects of one kind that the names match, or raise an error
# naming the first that matches nothing
proc select_objects {kind names} {
    set found {}
    foreach name $names {
        set matched [get_$kind -quiet $name]
        if {[llength $matched] == 0} {
            error "$kind $name matches nothing"
        }
        lappend found {*}$matched
    }
    return $found
}

# Return the worst setup path of one selection, or an empty string. Each
# path group gives its worst path, and recovery checks are left out, since
# they are timed at the resets.
proc worst_path {selection} {
    set options {}
    foreach {option kind names} $selection {
        lappend options $option [select_objects $kind $names]
    }
    foreach path [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack] {
        if {[$path check_role] ne "recovery"} {
            return $path
        }
    }
    return ""
}

# Find the worst path of each class. Every selection of a class must take
# a path, so that none drops out of the class unseen.
set rows {}
foreach {class selections} $classes {
    set worst ""
    set problem ""
    foreach selection $selections {
        if {[catch {worst_path $selection} path]} {
            set problem $path
            break
        }
        if {$path eq ""} {
            set problem [string trim "no constrained setup path $selection"]
            break
        }
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$problem ne ""} {
        puts "FAIL $class: $problem"
        incr failures
        continue
    }

    # Count the cells between the start and the end point. The points of a
    # path end are its data path alone, where the pins of the whole path
    # also hold the launch clock's tree.
    set drivers 0
    foreach point [$worst points] {
        if {[[$point pin] is_driver]} {
            incr drivers
        }
    }
    lappend rows [list $class [expr {[$worst slack] * 1e9}] [expr {$drivers - 1}] [string map {" " _} [$worst check_role]] \
        [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]]
}

# Print and write the table
set file [open $report w]
puts $file "# worst setup path of each class: ${level}, $stage, $database, slow corner"
set header [format "%-20s %9s %6s %-19s %s" class slack_ns depth check "startpoint -> endpoint"]
puts $header
puts $file $header
set negative 0
foreach row $rows {
    lassign $row class slack depth check start end
    set line [format "%-20s %9.3f %6d %-19s %s -> %s" $class $slack $depth $check $start $end]
    puts $line
    puts $file $line
    if {$slack < 0} {
        incr negative
    }
}
close $file

if {$failures > 0} {
    puts "PATH CLASSES FAIL: $failures checks failed, [llength $rows] of [expr {[llength $classes] / 2}] classes timed"
    exit 1
}
puts "PATH CLASSES DONE: [llength $rows] classes timed, $negative with negative slack, report in $report"
