# Channel partition, 111 MHz speed grade, functional mode

set core_period 9.0
# 6.0 ns = 9.0 ns less the 3.0 ns kept here for the register and the line
# driver, as at 100 MHz
set link_output_ns 6.0
set scan_state 0
source constraints/channel/channel.sdc
