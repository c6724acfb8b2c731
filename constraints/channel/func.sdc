# Channel partition, functional mode

set core_period 10.0
set scan_state 0
source constraints/channel/channel.sdc
