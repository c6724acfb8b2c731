# Maupiti-SC channel partition, power revision (release 4.0): a new
# implementation of the 100 MHz partition from the revision's RTL on the
# kit update
include = "signoff/channel.limits.toml"
design = "lp/channel.json"

[files]
synth = "build/channel_lp/synth.v"
def = "build/channel_lp/final.def"
gds = "build/channel_lp/channel.gds"

# Every corner is extracted with the kit update's rules of its RC corner
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit/rcx.max.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit/rcx.nom.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit/rcx.min.rules"

[[mode]]
name = "func"
sdc = ["constraints/channel_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_lp/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches eight chains after global placement"

# The revision drops into the same chip floorplan as release 1.2's
# partition: its ports, pins, their order and the outline stay those of that
# layout
[frozen]
start = "build/channel_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new implementation of the partition, which keeps release 1.2's outline and pins so that the revision's top and the chip's floorplan take it unchanged"

# Port budgets, as in release 1.2's partition

# 3.5 ns at the top-level port + 1.0 ns for 0.6 mm of buffered route in the channel
[[timing.port]]
name = "adc_*"
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"

# 3.0 ns from the top-level register to its pin + 1.0 ns of TopMetal2 across the partitions
[[timing.port]]
name = "link_ready"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

# the same route, from the configuration registers and the reset synchronizer
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

# 10 ns less 3.0 ns kept here for the register and the line driver; 800 fF for
# up to 3.4 mm of TopMetal2 and the channels' lower metal, without repeaters
[[timing.port]]
name = "link_*"
output_ns = [0.0, 7.0]
load_ff = 800

[[timing.port]]
name = "status_*"
output_ns = [0.0, 7.0]
load_ff = 800

# scan chains join neighbouring partitions over the same routes, and the
# first enters from the tester's 4.0 ns at the top's scan inputs
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 7.0]
load_ff = 10

# in scan shift, 40 ns less the 2.0 ns kept here for the last flop and the
# pin, as in the functional mode
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 38.0]
load_ff = 10

# held by case analysis in each mode
[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# the clock tree at the top level drives the partition's clock pin
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

# Sign-off's power on the sustained workload at the typical corner, 10%
# below release 1.2's 18.946 mW
[[goal]]
figure = "power_mw"
max = 17.05
