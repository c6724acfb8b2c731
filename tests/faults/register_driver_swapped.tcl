# deliberate netlist fault: the gate before one register's data pin takes another function

lassign $argv source target register

set file [open $source r]
set text [read $file]
close $file

# Find the data net of the register's flop
set flop [string first "\\$register\$_DFF" $text]
if {$flop < 0} {
    puts "no flop of $register in $source"
    exit 1
}
set statement_end [string first ";" $text $flop]
if {![regexp -start $flop {\.D\(([^)]+)\)} $text match data] \
        || [lindex [regexp -inline -indices -start $flop {\.D\(} $text] 0 0] > $statement_end} {
    puts "no data pin on the flop of $register in $source"
    exit 1
}
set data [string trim $data]

# Find the gate that drives it
set pattern "\n (sg13g2_\[a-z0-9_\]+) +(\\S+) +\\((\[^;\]*)\\.(X|Y)\\([string map {\\ \\\\ \[ \\\[ \] \\\] $ \\$ . \\.} $data] *\\)"
if {![regexp -indices $pattern $text match master_range name_range pins_range pin_range]} {
    puts "no gate drives $data in $source"
    exit 1
}
set master [string range $text {*}$master_range]
set name [string range $text {*}$name_range]

# Give it the function of a like gate: the output pin follows the new master
set swaps {
    sg13g2_xnor2_1 {sg13g2_xor2_1 X} sg13g2_xor2_1 {sg13g2_xnor2_1 Y}
    sg13g2_nand2_1 {sg13g2_nor2_1 Y} sg13g2_nor2_1 {sg13g2_nand2_1 Y}
    sg13g2_and2_1 {sg13g2_or2_1 X} sg13g2_or2_1 {sg13g2_and2_1 X}
    sg13g2_a21oi_1 {sg13g2_o21ai_1 Y} sg13g2_o21ai_1 {sg13g2_a21oi_1 Y}
    sg13g2_inv_1 {sg13g2_buf_1 X} sg13g2_buf_1 {sg13g2_inv_1 Y}
}
if {![dict exists $swaps $master]} {
    puts "no swap for $master, the driver of $data"
    exit 1
}
lassign [dict get $swaps $master] new_master new_pin
set text [string replace $text {*}$pin_range $new_pin]
set text [string replace $text {*}$master_range $new_master]
puts "fault: $name before $register is $new_master, was $master"

set file [open $target w]
puts -nonewline $file $text
close $file
