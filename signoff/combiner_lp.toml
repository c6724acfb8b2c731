# Maupiti-SC top level, power revision (release 4.0): a new implementation
# of the 100 MHz top from the revision's RTL on the kit update, with local
# tie cells, the output register's own reset branch and spare cells
include = "signoff/combiner.limits.toml"
design = "lp/combiner.json"

# cfg_clk is clk divided by two outside the block, with rising edges aligned,
# and the constraints time the two clocks together
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/combiner_lp/synth.v"
def = "build/combiner_lp/final.def"
gds = "build/combiner_lp/combiner.gds"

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
sdc = ["constraints/combiner/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/combiner/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "channel"
lef = "build/channel_lp/channel.lef"
gds = "build/channel_lp/channel.gds"
lib = { slow = "build/channel_lp/channel_slow.lib", typical = "build/channel_lp/channel_typ.lib", fast = "build/channel_lp/channel_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from the core_clk flops to the cfg_clk flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the chains through the partitions"

# The revision drops into the same chip floorplan as release 1.2: its
# ports, pins, their order and the outline stay those of that layout
[frozen]
start = "build/combiner_base_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new implementation of the top level, which keeps release 1.2's outline and pins so that it drops into the same chip floorplan"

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

# Outputs and inputs that the register map leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every response of the slave is OKAY, as the register map specifies"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the registers are word-aligned and hold all their fields in byte lane 0, so address bits 1 and 0, data bits 31 to 8 and strobes 3 to 1 are ignored by the register map"

# Reset inputs, asserted asynchronously and released through their own
# two-flop synchronizers; test mode bypasses the synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is released through u_core_reset, a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the configuration reset is released through u_config_reset, a two-flop synchronizer on cfg_clk"

# Sign-off's power on the sustained workload at the typical corner, the
# four partitions' own runs included, 10% below release 1.2's 89.381 mW
[[goal]]
figure = "power_mw"
max = 80.44
