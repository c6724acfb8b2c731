# Extraction rules at a capacitance corner

lassign $argv source factor target
if {![file exists $source] || ![string is double -strict $factor]} {
    puts "RULES FAIL: usage: tclsh views_rules.tcl SOURCE FACTOR TARGET"
    exit 1
}

# Scale the coupling and fringe columns of every capacitance table. The
# resistance tables and the resistance column are left as they are.
set input [open $source r]
set output [open $target.new w]
set section ""
set scaled 0
while {[gets $input line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> section]} {
        puts $output $line
        continue
    }
    set values [regexp -all -inline {\S+} $line]
    if {$section ne "RESOVER" && [llength $values] == 4 && [string is double -strict [lindex $values 0]]} {
        lassign $values distance coupling fringe resistance
        set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
        incr scaled
    }
    puts $output $line
}
close $input
close $output

if {$scaled == 0} {
    file delete $target.new
    puts "RULES FAIL: no capacitance table found in $source"
    exit 1
}
file rename -force $target.new $target
puts "wrote $target: $scaled table rows of $source times $factor"
