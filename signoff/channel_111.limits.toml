# Maupiti-SC channel partition, 111 MHz speed grade: the specification's limits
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
period_ns = 9.0
uncertainty_ns = [0.05, 0.3]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# the outline of the 100 MHz partition, so that the grade drops into the
# same floorplan
[[goal]]
figure = "die_area_um2"
max = 1521200
