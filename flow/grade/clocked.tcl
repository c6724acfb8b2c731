# Speed grade, after the clock tree of either level is built and before
# its repairs: clock each SRAM about as early as the registers that write
# it, so that hold repair leaves its inputs alone

source flow/grade/steps.tcl

if {$::level eq "combiner"} {
    set write_registers [get_cells -filter "ref_name =~ sg13g2_sdf*" {u_prior.write_data* u_prior.address* u_prior.write_enable*}]
} else {
    # Take every register that starts a path into an SRAM's inputs, since
    # the partition's address, enable and data come through logic
    set queue {}
    foreach inst [instances_of_master $sram] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK" && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    set names {}
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set cell [$driver getInst]
        if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
            lappend names [$cell getName]
            continue
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set write_registers [get_cells [lsort -unique $names]]
    if {[llength $write_registers] != [llength [lsort -unique $names]]} {
        flow_check_failed clocks "found [llength [lsort -unique $names]] registers before the SRAMs, of which timing knows [llength $write_registers]"
    }
    puts "found [llength $write_registers] registers before the SRAMs' inputs"
}
clock_srams_early $write_registers
remove_unloaded_clock_buffers
