# Netlist of a saved database

set level $::env(CHECK_LEVEL)
source flow/$level/setup.tcl
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
puts "wrote $::env(CHECK_NETLIST) from $::env(CHECK_DB)"
