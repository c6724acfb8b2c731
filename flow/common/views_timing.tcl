# Timing view at one corner

source flow/common/views.tcl
read_mode_constraints func $::env(VIEW_SPEF)

# Give the clock ports a zero drive first, because the model would
# otherwise count the constraints' clock driver into every arc
set_drive 0 [get_ports [expr {$level eq "channel" ? "clk" : "clk cfg_clk"}]]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "wrote $out/${level}_$corner.lib"
