# Channel partition, power revision, functional mode

set core_period 10.0
# 5.0 ns = the tester's 4.0 ns at the top's scan inputs + 1.0 ns of route
# to the first partition
set scan_input_ns 5.0
set scan_state 0
source constraints/channel/channel.sdc
