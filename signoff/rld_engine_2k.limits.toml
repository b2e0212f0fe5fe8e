# Ourinhos-RLD engine partition of the 2K-window derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of one engine (estimate 16,000, ceiling twice that)
cells = 32000

[limits]
# 3 % static drop per rail in all, shared equally with the top level
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

# functional clock, 117.6 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline fixed at the derivative's RTL freeze: 1,140 x 923 um, the specification's 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1052220
