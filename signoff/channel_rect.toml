# Maupiti-SC channel partition in the rectangular top: release 1.2's
# partition, unchanged, timed against the budgets of the new top
include = "signoff/channel.limits.toml"
design = "designs/channel.json"

# Release 1.2's partition files; the frozen routed netlist stays the
# reference, so equivalence proves the same netlist as at release 1.2
[files]
synth = "build/channel/final.v"
def = "build/channel_eco/final.def"
gds = "build/channel_eco/channel.gds"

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
sdc = ["constraints/channel_rect/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_rect/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the frozen routed netlist, which is the reference here, already holds the scan flops and the eight chains"

# Only the constraints are new. A start equal to the final layout is
# refused, so the layout is held to the frozen routed partition that
# release 1.2's ECO started from, as in that release's configuration, and
# make partition-views-rect shows that its files equal release 1.2's.
[frozen]
start = "build/channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2's partition is placed unchanged in the rectangular top and timed again against that top's budgets"

# Port budgets, derived from the rectangular top's budgets and the routes to it

# 3.5 ns at the top-level port + 1.0 ns for 0.6 mm of buffered route in the
# channel + 1.5 ns for the top's hold buffers on the stream
[[timing.port]]
name = "adc_*"
input_ns = [0.0, 6.0]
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
