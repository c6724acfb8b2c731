# Parasitic annotation check

# Sort the drivers that the parasitics leave out. A driver whose output is
# on no net, or whose net has no load (an unread input port or a spare
# gate's output), has no wire and is passed over. Any other driver is bare,
# and its wire would count as ideal. Returns a dict of the problem, empty
# when every driver with a wire is annotated, the drivers on no net and
# those without a load, and the count of both.
proc unannotated_drivers {{spef ""}} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unconnected {}
    set unloaded {}
    set bare {}
    foreach line [split $annotation \n] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} {
            continue
        }
        set object [get_ports -quiet $driver]
        if {[llength $object] != 1} {
            set object [get_pins -quiet $driver]
        }
        if {[llength $object] != 1} {
            lappend bare $driver
            continue
        }

        # Count the net's pins and ports, the driver's own included. The
        # layout tool names a missing net NULL.
        set net [get_nets -quiet -of_objects $object]
        if {$net eq "" || $net eq "NULL"} {
            lappend unconnected $driver
        } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
            lappend unloaded $driver
        } else {
            lappend bare $driver
        }
    }

    set problem ""
    if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
        set problem "the annotation report could not be read"
    } elseif {[llength $bare] > 0} {
        set problem "[llength $bare] drivers have no parasitics[expr {$spef eq "" ? "" : " in $spef"}],\
            first [join [lrange $bare 0 3] {, }]"
    }
    return [dict create problem $problem unconnected $unconnected unloaded $unloaded \
        passed_over [expr {[llength $unconnected] + [llength $unloaded]}]]
}
