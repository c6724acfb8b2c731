# Top level, functional mode

set core_period 10.0
set config_period 20.0
set scan_state 0
source constraints/combiner/combiner.sdc
