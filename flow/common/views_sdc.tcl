# Constraints of one mode

source flow/common/views.tcl
set mode $::env(VIEW_MODE)
read_mode_constraints $mode $::env(VIEW_SPEF)
write_sdc $out/${level}_$mode.sdc
puts "wrote $out/${level}_$mode.sdc"
