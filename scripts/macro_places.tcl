# Macro places and supply pins against a reference layout

set level $::env(PLACES_LEVEL)
set def_file $::env(PLACES_DEF)
set list_file $::env(PLACES_LIST)
set reference [expr {[info exists ::env(PLACES_REFERENCE)] ? $::env(PLACES_REFERENCE) : ""}]
set supply [expr {[info exists ::env(PLACES_SUPPLY)] ? $::env(PLACES_SUPPLY) : 1}]
set kinds [expr {$supply ? {die sram partition supply} : {die sram partition}}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]
if {$level eq "combiner"} {
    lappend lefs $::env(PLACES_PARTITION_LEF)
}
set failures 0

proc fail {rule text} {
    global failures reported
    incr failures
    if {[incr reported($rule)] <= 10} {
        puts "FAIL $rule: $text"
    }
}

proc um {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

# Stop on an input that is missing, before anything is read
set inputs [concat $lefs [list $def_file]]
if {$reference ne ""} {
    lappend inputs $reference
}
foreach input $inputs {
    if {![file exists $input]} {
        puts "MACRO PLACES FAIL: $input is missing"
        exit 1
    }
}
foreach lef $lefs {
    read_lef $lef
}
read_def $def_file
puts "listing the die, macros and supply pins of $level in $def_file"
set block [ord::get_db_block]

# List the die, every SRAM and partition with its place and orientation,
# and every shape of the supply pins, in database units
set entries {}
set die [$block getDieArea]
lappend entries [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set counts [dict create sram 0 partition 0 supply 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram} {
        set kind sram
    } elseif {[$master isBlock]} {
        set kind partition
    } else {
        continue
    }
    dict incr counts $kind
    lappend entries [list $kind [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
}
set supply_nets {}
foreach net [$block getNets] {
    if {!$supply || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    lappend supply_nets [$net getName]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr counts supply
                lappend entries [list supply [$bterm getName] [$net getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set entries [lsort -unique $entries]
set channel [open $list_file w]
puts $channel "# $def_file"
puts $channel [join $entries \n]
close $channel

# Stop on a list that misses a kind of object, which would compare equal
# to an equally empty reference
set expected_partitions [expr {$level eq "combiner" ? 4 : 0}]
if {[dict get $counts sram] != 4} {
    fail count "[dict get $counts sram] SRAMs in $def_file, 4 expected"
}
if {[dict get $counts partition] != $expected_partitions} {
    fail count "[dict get $counts partition] partitions in $def_file, $expected_partitions expected"
}
if {$supply && [lsort $supply_nets] ne {VDD VSS}} {
    fail count "supply nets [lsort $supply_nets] in $def_file, VDD and VSS expected"
}
if {$supply && [dict get $counts supply] == 0} {
    fail count "no supply pin shape in $def_file"
}
set supply_text [expr {$supply ? "[dict get $counts supply] supply pin shapes on [join [lsort $supply_nets] { and }]" \
    : "supply pins not listed"}]
puts [format "listed %s: die %s by %s um, %d SRAMs, %d partitions, %s" $list_file \
    [um [$die dx]] [um [$die dy]] [dict get $counts sram] [dict get $counts partition] $supply_text]

# Describe one entry in microns
proc describe {entry} {
    switch [lindex $entry 0] {
        die {
            lassign $entry kind x1 y1 x2 y2
            return "die ([um $x1] [um $y1]) ([um $x2] [um $y2])"
        }
        supply {
            lassign $entry kind pin net layer x1 y1 x2 y2
            return "supply pin $pin ($net) $layer ([um $x1] [um $y1]) ([um $x2] [um $y2])"
        }
        default {
            lassign $entry kind name x y orient
            return "$kind $name at ([um $x] [um $y]) $orient"
        }
    }
}

# Compare with the reference list, entry by entry
if {$reference ne ""} {
    set channel [open $reference]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set source [string range [lindex $lines 0] 2 end]
    set expected [lsort -unique [lrange $lines 1 end]]
    puts "comparing with $reference, listed from $source"
    set missing [lmap entry $expected {expr {$entry in $entries ? [continue] : $entry}}]
    set extra [lmap entry $entries {expr {$entry in $expected ? [continue] : $entry}}]

    # Name a moved macro once, with both places
    set moved {}
    foreach entry $extra {
        set kind [lindex $entry 0]
        if {$kind ni {sram partition}} {
            continue
        }
        set index [lsearch -exact -index 1 $missing [lindex $entry 1]]
        if {$index >= 0 && [lindex $missing $index 0] eq $kind} {
            fail $kind "[describe $entry] here, ([join [lmap dbu [lrange [lindex $missing $index] 2 3] {um $dbu}]]) [lindex $missing $index 4] in the reference"
            lappend moved [lindex $missing $index] $entry
        }
    }
    foreach entry $missing {
        if {$entry ni $moved} {
            fail [lindex $entry 0] "[describe $entry] in the reference, not here"
        }
    }
    foreach entry $extra {
        if {$entry ni $moved} {
            fail [lindex $entry 0] "[describe $entry] here, not in the reference"
        }
    }
    foreach kind $kinds {
        set here [llength [lsearch -all -index 0 $entries $kind]]
        set there [llength [lsearch -all -index 0 $expected $kind]]
        set changed [expr {[info exists reported($kind)] ? $reported($kind) : 0}]
        puts "$kind: $here entries here, $there in the reference, $changed differ"
    }
}

foreach rule [lsort [array names reported]] {
    if {$reported($rule) > 10} {
        puts "FAIL $rule: [expr {$reported($rule) - 10}] more"
    }
}
if {$failures > 0} {
    puts "MACRO PLACES FAIL: $level, $failures differences or faults in $def_file"
    exit 1
}
if {$reference ne ""} {
    set listed [expr {$supply ? "die, macro places and supply pins" : "die and macro places"}]
    puts "MACRO PLACES PASS: $level, $def_file has the $listed of $source"
} else {
    puts "macro places listed: $level, $list_file"
}
