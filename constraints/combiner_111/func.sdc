# Top level, 111 MHz speed grade, functional mode

set core_period 9.0
set config_period 18.0
# 8.1 ns each way, 45% of the configuration period, as at 100 MHz, because
# the AXI4-Lite interconnect runs on the same clock
set axi_budget_ns 8.1
set scan_state 0
source constraints/combiner/combiner.sdc
