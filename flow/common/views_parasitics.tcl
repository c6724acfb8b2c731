# Parasitics at one extraction corner

source flow/common/views.tcl
set rules $::env(VIEW_RULES)
set spef $::env(VIEW_SPEF)
require_file $rules

extract_parasitics -ext_model_file $rules
write_spef $spef
puts "wrote $spef with $rules"
