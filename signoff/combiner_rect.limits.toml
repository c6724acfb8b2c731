# Maupiti-SC top level, rectangular derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top level's own logic is 16,000 cells; this is a ceiling
cells = 32000

[limits]
# 3% per rail, shared equally with the channel partitions
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# ADC streams; the ADC abuts the block
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

# phase stream; egress is across the die
[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 50

# AXI4-Lite on the configuration clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained workload, all four channels, back-to-back shots
[[goal]]
figure = "bench_words_per_shot"
min = 4096

# uncontended run, last bin of a gauge at the ADC port to its phase word
[[goal]]
figure = "bench_latency_cycles"
max = 32

# outline of the rectangle: four partitions in a row along the ADC edge,
# channels of at most 40 um and a top row one SRAM and its halo high,
# 6,796 x about 1,315 um, with about 5% to spare
[[goal]]
figure = "die_area_um2"
max = 9400000
