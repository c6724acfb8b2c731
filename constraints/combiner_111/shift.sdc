# Top level, 111 MHz speed grade, scan shift: the shift clock of the
# 100 MHz levels, with the grade's AXI4-Lite budget

set core_period 40.0
set config_period 40.0
set axi_budget_ns 8.1
set scan_state 1
source constraints/combiner/combiner.sdc
