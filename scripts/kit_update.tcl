# Kit update views
#
# Usage: tclsh scripts/kit_update.tcl OUT_DIR

set out [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_a221oi_1}
set scaled_layers {Metal1 Metal2 Metal3 Metal4}
set wire_scale 1.12

# Sign-off spreads the kit's nominal rules by these factors at its slow and
# fast corners. The derived rules must carry the same spread, because
# sign-off applies it only to the kit's own file.
set corner_spread {max 1.12 nom 1.0 min 0.88}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote $path"
}

file mkdir $out

# Check the banned masters against the kit's cell library
set cell_lef [read_text $platform/lef/sg13g2_stdcell.lef]
foreach master $banned {
    if {![regexp "\nMACRO $master\n" $cell_lef]} {
        puts "ERROR: $master is not a cell of $platform/lef/sg13g2_stdcell.lef"
        exit 1
    }
}
write_text $out/banned.txt "[join $banned \n]\n"

# Scale the lower metals' capacitance in the layout tool's layer RC. The
# signal and clock averages are scaled too, because those wires run mostly
# on Metal2 to Metal4.
set layer_rc {}
set scaled 0
foreach line [split [read_text $platform/setRC.tcl] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer ohms farads]} {
        if {$layer in $scaled_layers} {
            set line "set_layer_rc -layer $layer -resistance $ohms -capacitance [format %.6g [expr {$farads * $wire_scale}]]"
            incr scaled
        }
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind ohms farads]} {
        set line "set_wire_rc $kind -resistance $ohms -capacitance [format %.6g [expr {$farads * $wire_scale}]]"
    } elseif {[string match set_* $line]} {
        if {![string match "set_layer_rc -via *" $line]} {
            puts "ERROR: unparsed line in setRC.tcl: $line"
            exit 1
        }
    }
    lappend layer_rc $line
}
if {$scaled != [llength $scaled_layers]} {
    puts "ERROR: found $scaled of [llength $scaled_layers] lower metal layers in setRC.tcl"
    exit 1
}
write_text $out/layer_rc.tcl "[join $layer_rc \n]\n"

# Derive one set of extraction rules for each RC corner. A table belongs to
# the wire layer named in its header. Distance lines of capacitance tables
# hold spacing, coupling, fringe and resistance, so the middle two columns
# are scaled. Resistance tables (RESOVER) hold two spacings and stay as they
# are.
set rules [split [read_text $platform/rcx_patterns.rules] \n]
dict for {rc spread} $corner_spread {
    set derived {}
    set layer 0
    set kind ""
    set lines_scaled(lower) 0
    set lines_scaled(upper) 0
    foreach line $rules {
        if {[regexp {^Metal (\d+) ([A-Z]+)} $line -> layer kind]} {
            lappend derived $line
            continue
        }
        if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> spacing coupling fringe ohms]
            && [string is double -strict $spacing] && $kind ni {"" RESOVER}} {
            set factor $spread
            set group upper
            if {$layer >= 1 && $layer <= [llength $scaled_layers]} {
                set factor [expr {$spread * $wire_scale}]
                set group lower
            }
            set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * $factor}] [expr {$fringe * $factor}] $ohms]
            incr lines_scaled($group)
        }
        lappend derived $line
    }
    if {$lines_scaled(lower) == 0 || $lines_scaled(upper) == 0} {
        puts "ERROR: no capacitance table found for a metal group in rcx_patterns.rules"
        exit 1
    }
    write_text $out/rcx.$rc.rules [join $derived \n]
    puts "  $rc: $lines_scaled(lower) lines of Metal1 to Metal4 scaled by [expr {$spread * $wire_scale}],\
        $lines_scaled(upper) above by $spread"
}
