# Flow checks on constraints, macros and supplies

# Stop the flow with a message that names the check
proc flow_check_failed {check text} {
    puts "FLOW CHECK FAIL $check: $text"
    error "flow check $check failed"
}

# Read an SDC file and stop if any of its names matches nothing
proc read_constraints {file} {
    sta::redirect_string_begin
    set status [catch {read_sdc $file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        flow_check_failed sdc "$file: $message"
    }
    set misses [regexp -all -line -inline {^.*(WARNING|ERROR|Warning|Error).*$} $text]
    if {[llength $misses] > 0} {
        flow_check_failed sdc "$file: [llength $misses] warnings while reading, first: [lindex $misses 0]"
    }
    puts "flow check sdc: $file read without warnings"
}

# Stop if any endpoint is untimed, any output lacks a delay, any register
# lacks a clock or any loop is left uncut. Inputs are left out because the
# asynchronous resets carry a maximum delay in place of an input delay.
proc check_constraints {} {
    sta::redirect_string_begin
    set clean [check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock \
        -loops -generated_clocks]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$clean != 1 || [string trim $text] ne ""} {
        set first [lindex [split [string trim $text] \n] 0]
        flow_check_failed constrained "check_setup found gaps: $first"
    }
    puts "flow check constrained: every endpoint, port and register is constrained"
}

# Stop unless every macro is fixed inside the die, on the manufacturing grid,
# in R0 or MX, and clear of every other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_check_failed macros "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            flow_check_failed macros "$name reaches outside the die"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            flow_check_failed macros "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            flow_check_failed macros "$name is [$inst getOrient], R0 or MX expected"
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                flow_check_failed macros "$name overlaps [$other getName]"
            }
        }
    }
    puts "flow check macros: [llength $macros] macros fixed, inside the die, on the grid, R0 or MX, apart"
}

# Stop unless every supply pin of every instance is on a supply net
proc check_supplies {} {
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                flow_check_failed supplies "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
            incr pins
        }
    }
    puts "flow check supplies: $pins supply pins connected"
}

# Stop unless every net of the ADC streams, from each port to the pins of its
# partition, has a route that reaches each of its pins (R9)
proc check_adc_routes {partition} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match adc* [$bterm getName]]} {
            lappend nets [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match adc_* [[$iterm getMTerm] getName]]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {$net eq "NULL"} {
            flow_check_failed routes "an ADC port or partition pin is on no net"
        }
        set guides [$net getGuides]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getBBox]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName] [$bterm getBBox]]
        }
        foreach pin $pins {
            lassign $pin name box
            set reached 0
            foreach guide $guides {
                set area [$guide getBox]
                if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMin] \
                    && [$area yMin] <= [$box yMax] && [$area yMax] >= [$box yMin]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                flow_check_failed routes "[$net getName] has no global route to $name"
            }
        }
    }
    puts "flow check routes: [llength $nets] nets of the ADC streams reach every pin"
}
