# Channel partition in the rectangular top, functional mode

set core_period 10.0
# 6.0 ns = 3.5 ns at the top's port + 1.0 ns of route in the channel + 1.5 ns for the top's hold buffers on the stream
set adc_input_ns 6.0
# 5.0 ns = the tester's 4.0 ns at the top's scan inputs + 1.0 ns of route to the first partition
set scan_input_ns 5.0
set scan_state 0
source constraints/channel/channel.sdc
