# Channel partition, 111 MHz speed grade, scan shift: the shift clock of the
# 100 MHz levels, with the grade's link budget

set core_period 40.0
set link_output_ns 6.0
# 6.0 ns = 3.5 ns at the top's port + 1.0 ns of route in the channel +
# 1.5 ns for the hold buffers that the top puts on the stream, which the
# partition's ADC registers need at the fast corner
set adc_input_ns 6.0
# 5.0 ns = the tester's 4.0 ns at the top's scan inputs + 1.0 ns of route
# to the first partition
set scan_input_ns 5.0
# 38.0 ns = 40 ns less the 2.0 ns kept here for the last flop and the pin,
# as in the functional mode, so that a chain from one partition into the
# next, through the top, keeps to both partitions' budgets
set scan_output_ns 38.0
set scan_state 1
source constraints/channel/channel.sdc
