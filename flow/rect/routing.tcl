# Rectangular derivative, before the global route

source flow/grade/routing.tcl
source flow/grade/steps.tcl

# Offer the router more of Metal2, the lower upright layer of the channels.
# Each partition's links, about 110 nets, rise to the band in the 40 um
# channel left of it, which has about 120 upright tracks at the die's
# settings.
set_global_routing_layer_adjustment Metal2 0.15

set srams [instances_of $sram]

# Clock each SRAM about as early as the registers that write it. The tree
# balances the SRAMs to the latest sinks, 0.3 ns after the write data
# registers at the fast corner, and with the kit update's delay cells barred
# their input hold then took about a thousand buffers at their pins, which
# overflowed the band. Each SRAM's clock pin moves up its branch of the tree
# while its arrival at the fast corner is later than the earliest of the
# write, address and enable registers less 0.2 ns. The read path, the worst path of the level, gains as
# much; the write and address paths have several nanoseconds to spare.
proc fast_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene fast -digits 6 [get_pins $pin_name]]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_check_failed clocks "no rising core_clk arrival at $pin_name"
    }
    return [expr {($early + $late) / 2}]
}
estimate_parasitics -placement
set write_arrival Inf
set write_registers [get_cells -filter "ref_name =~ sg13g2_sdf*" {u_prior.write_data* u_prior.address* u_prior.write_enable*}]
foreach register $write_registers {
    set write_arrival [expr {min($write_arrival, [fast_arrival [get_full_name $register]/CLK])}]
}
set ::rect_clock_leaves {}
foreach inst $srams {
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    lappend ::rect_clock_leaves $leaf
    set net $leaf
    set levels 0
    while {[fast_arrival [$inst getName]/A_CLK] > $write_arrival - 0.2} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        if {[llength [$upper getITerms]] > 8} {
            break
        }
        $clock_pin disconnect
        $clock_pin connect $upper
        set net $upper
        incr levels
        estimate_parasitics -placement
    }
    puts [format "clocked %s from %s, %d levels above %s, at %.3f ns at the fast corner against the earliest write register's %.3f ns" \
        [$inst getName] [$net getName] $levels [$leaf getName] [fast_arrival [$inst getName]/A_CLK] $write_arrival]
}
