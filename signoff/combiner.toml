# Maupiti-SC top level: implementation
include = "signoff/combiner.limits.toml"
design = "design.json"

[files]
synth = "build/combiner/synth.v"
def = "build/combiner/final.def"
gds = "build/combiner/combiner.gds"

[[mode]]
name = "func"
sdc = ["constraints/combiner/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/combiner/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "channel"
lef = "build/channel/channel.lef"
gds = "build/channel/channel.gds"
lib = { slow = "build/channel/channel_slow.lib", typical = "build/channel/channel_typ.lib", fast = "build/channel/channel_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from the core_clk flops to the cfg_clk flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the chains through the partitions"

# Ports that the specification's budgets leave out

# scan chains: the tester's pins reach the top through the pad ring
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "cfg_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "cfg_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# the specification's budgets hold in scan shift too
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "phase_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20
