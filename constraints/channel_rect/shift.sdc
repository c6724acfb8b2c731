# Channel partition in the rectangular top, scan shift

set core_period 40.0
# 6.0 ns = 3.5 ns at the top's port + 1.0 ns of route in the channel + 1.5 ns for the top's hold buffers on the stream
set adc_input_ns 6.0
# 5.0 ns = the tester's 4.0 ns at the top's scan inputs + 1.0 ns of route to the first partition
set scan_input_ns 5.0
# 38.0 ns = 40 ns less the 2.0 ns kept here for the last flop and the pin, as in the functional mode
set scan_output_ns 38.0
set scan_state 1
source constraints/channel/channel.sdc
