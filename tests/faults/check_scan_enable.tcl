# deliberate test bug: one scan flop of the partition loses its scan enable, so its chain captures functional data in shift

lassign $argv source target

# Tie the scan enable of the hundredth scan flop low in a copy of the netlist
set file [open $source r]
set text [read $file]
close $file
set flops [regexp -all -indices -inline {sg13g2_sdfrbpq_[0-9]+ (\\\S+|\S+) +\(} $text]
set start [lindex $flops 198 0]
set name [string range $text {*}[lindex $flops 199]]
set pin [string first ".SCE(" $text $start]
set end [string first ")" $text $pin]
set text [string replace $text $pin $end ".SCE(1'b0)"]
puts "fault: $name has its scan enable tied low"

set file [open $target w]
puts -nonewline $file $text
close $file
