# deliberate test bug: a standard cell of the placed partition moved onto an SRAM, inside its halo

source flow/channel/setup.tcl
read_db $build/detail.odb

# Move the first placed logic cell to the centre of the first SRAM
set block [ord::get_db_block]
set sram ""
set cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {$sram eq ""} {
            set sram $inst
        }
    } elseif {$cell eq "" && [$inst isPlaced] && [$master getType] eq "CORE"} {
        set cell $inst
    }
}
set box [$sram getBBox]
$cell setPlacementStatus PLACED
$cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "fault: [$cell getName] moved onto [$sram getName]"

write_db $::env(FAULT_DB)
