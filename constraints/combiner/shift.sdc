# Top level, scan shift

set core_period 40.0
set config_period 40.0
set scan_state 1
source constraints/combiner/combiner.sdc
