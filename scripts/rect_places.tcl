# Expected macro places of the rectangle

lassign $argv outline tech_lef cell_lef sram_lef partition_lef list_file
source $outline

# Return the SIZE of a MACRO or SITE in a LEF file, in microns
proc lef_size {file kind name} {
    set channel [open $file]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^\\s*$kind\\s+$name\\s*$" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            close $channel
            return [list $width $height]
        } elseif {$inside && [regexp {^\s*END\s} $line]} {
            break
        }
    }
    close $channel
    puts "MACRO PLACES FAIL: no SIZE of $kind $name in $file"
    exit 1
}

# Read the database units and the sizes, and work in database units
set channel [open $tech_lef]
if {![regexp {DATABASE\s+MICRONS\s+([0-9]+)} [read $channel] -> dbu]} {
    puts "MACRO PLACES FAIL: no DATABASE MICRONS in $tech_lef"
    exit 1
}
close $channel
proc dbu {microns} {
    expr {round($microns * $::dbu)}
}
proc ceil_to {value step} {
    expr {($value + $step - 1) / $step * $step}
}
proc floor_to {value step} {
    expr {$value / $step * $step}
}
lassign [lmap size [lef_size $cell_lef SITE CoreSite] {dbu $size}] site_width row_height
lassign [lmap size [lef_size $sram_lef MACRO RM_IHPSG13_1P_1024x64_c2_bm_bist] {dbu $size}] sram_width sram_height
lassign [lmap size [lef_size $partition_lef MACRO channel] {dbu $size}] partition_width partition_height

# Channels as wide as the limit allows, on whole sites across and whole rows up
set gap_x [floor_to [dbu $outline_channel_um] $site_width]
set gap_y [floor_to [dbu $outline_channel_um] $row_height]

# Partitions in a row on the ADC edge, a channel before each and one after
set die_width [expr {$outline_partitions * $partition_width + ($outline_partitions + 1) * $gap_x}]
set partition_x {}
for {set index 0} {$index < $outline_partitions} {incr index} {
    lappend partition_x [expr {$gap_x + $index * ($partition_width + $gap_x)}]
}

# The band one channel above the partitions, then the clearance, then the
# SRAMs on the phase edge, which is on a whole row
set band_low [expr {$partition_height + $gap_y}]
set band_high [expr {$band_low + $outline_band_rows * $row_height}]
set die_height [ceil_to [expr {$band_high + [dbu $outline_sram_clearance_um] + $sram_height}] $row_height]
set sram_y [expr {$die_height - $sram_height}]

# SRAM pairs on either side of the top logic, which reaches the margin
# beyond the left edges of partitions 1 and 2. The halos stop short of the
# band and touch between the SRAMs of a pair.
set halo [expr {$sram_y - $band_high - [dbu $outline_halo_gap_um]}]
set logic_left [expr {[lindex $partition_x 1] - [dbu $outline_logic_margin_um]}]
set logic_right [expr {[lindex $partition_x 2] + [dbu $outline_logic_margin_um]}]
set pitch [ceil_to [expr {$sram_width + 2 * $halo}] $site_width]
set inner_left [floor_to [expr {$logic_left - $halo - $sram_width}] $site_width]
set inner_right [ceil_to [expr {$logic_right + $halo}] $site_width]
set sram_x [list [expr {$inner_left - $pitch}] $inner_left $inner_right [expr {$inner_right + $pitch}]]

# Write the list in the macro place check's form
set entries [list [list die 0 0 $die_width $die_height]]
for {set index 0} {$index < $outline_partitions} {incr index} {
    lappend entries [list partition u_channel$index [lindex $partition_x $index] 0 $outline_partition_orient]
}
foreach x $sram_x index {0 1 2 3} {
    lappend entries [list sram u_prior$index.u_macro $x $sram_y $outline_sram_orient]
}
set channel [open $list_file w]
puts $channel "# the floorplan rules of $outline"
puts $channel [join $entries \n]
close $channel
puts [format "expected places: die %.3f x %.3f um, channels %.3f and %.3f um, halo %.3f um, written to %s" \
    [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] [expr {double($gap_x) / $dbu}] \
    [expr {double($gap_y) / $dbu}] [expr {double($halo) / $dbu}] $list_file]
