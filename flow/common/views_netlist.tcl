# Netlist views

source flow/common/views.tcl

# Write the netlist without and with the supply connections
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v
puts "wrote $out/$level.v and $out/${level}_pg.v"
