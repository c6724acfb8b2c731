# Channel partition, 111 MHz speed grade, functional mode

set core_period 9.0
# 6.0 ns = 9.0 ns less the 3.0 ns kept here for the register and the line
# driver, as at 100 MHz
set link_output_ns 6.0
# 6.0 ns = 3.5 ns at the top's port + 1.0 ns of route in the channel +
# 1.5 ns for the hold buffers that the top puts on the stream, which the
# partition's ADC registers need at the fast corner
set adc_input_ns 6.0
# 5.0 ns = the tester's 4.0 ns at the top's scan inputs + 1.0 ns of route
# to the first partition
set scan_input_ns 5.0
set scan_state 0
source constraints/channel/channel.sdc
