# deliberate test bug: one phase_data flop of the top loses its core reset to a tie-high net

lassign $argv source target

set file [open $source r]
set text [read $file]
close $file

# Find the first tie-high net
if {![regexp {sg13g2_tiehi +\S+ +\(\.L_HI\(([^)]+)\)\)} $text -> tie_net]} {
    puts "no tie-high cell in $source"
    exit 1
}

# Move the reset of phase_data[0] to it in a copy of the netlist
set flop [string first {\u_unwrap.phase_data[0]$_DFF_P} $text]
if {$flop < 0} {
    puts "no phase_data\[0\] flop in $source"
    exit 1
}
set pin [string first ".RESET_B(" $text $flop]
set end [string first ")" $text $pin]
if {$pin < 0 || $pin > [string first ";" $text $flop]} {
    puts "no reset pin on the phase_data\[0\] flop in $source"
    exit 1
}
set old [string range $text $pin $end]
set text [string replace $text $pin $end ".RESET_B($tie_net)"]
puts "fault: u_unwrap.phase_data\[0\] has $old moved to the tie-high net $tie_net"

set file [open $target w]
puts -nonewline $file $text
close $file
