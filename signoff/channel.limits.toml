# Maupiti-SC channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of one partition is 17,000 cells; this is a ceiling
cells = 34000

[limits]
# 3% per rail, shared equally with the top level
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# outline at RTL freeze: 1,649.28 x 922.32 um, from 53% utilization of the
# logic band between the four SRAMs
[[goal]]
figure = "die_area_um2"
max = 1521200
