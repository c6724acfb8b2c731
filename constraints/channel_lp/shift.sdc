# Channel partition, power revision, scan shift

set core_period 40.0
set scan_input_ns 5.0
# 38.0 ns = 40 ns less the 2.0 ns kept here for the last flop and the pin,
# as in the functional mode, so that a chain from one partition into the
# next, through the top, keeps to both partitions' budgets
set scan_output_ns 38.0
set scan_state 1
source constraints/channel/channel.sdc
