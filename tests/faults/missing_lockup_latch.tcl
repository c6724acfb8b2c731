# deliberate test bug: chain 0 crosses from core_clk to cfg_clk without its lockup latch

source flow/combiner/setup.tcl
read_db $build/place.odb

# Join the latch's input net to its output net and remove the latch
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} {
        $iterm disconnect
        $iterm connect $input
    }
}
odb::dbInst_destroy $latch
puts "fault: scan_lockup_0 removed from chain 0"

write_db $build/fault_lockup.odb
