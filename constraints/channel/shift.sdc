# Channel partition, scan shift

set core_period 40.0
set scan_state 1
source constraints/channel/channel.sdc
