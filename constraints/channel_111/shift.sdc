# Channel partition, 111 MHz speed grade, scan shift: the shift clock of the
# 100 MHz levels, with the grade's link budget

set core_period 40.0
set link_output_ns 6.0
set scan_state 1
source constraints/channel/channel.sdc
