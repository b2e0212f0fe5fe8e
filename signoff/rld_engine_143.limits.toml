# Ourinhos-RLD engine partition, 142.9 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of one engine (estimate 16,000, ceiling twice that)
cells = 32000

[limits]
# 3 % static drop per rail in all, shared equally with the top level
ir_drop_pct = 1.5
# clock pin slew at typical, kept 10 % inside the kit's 150 ps at this grade
clock_slew_ps = 135

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

# functional clock, 142.9 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# hold at the fast corner with 50 ps beyond its uncertainty, since the grade's repair works closer to the edges
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# outline of the 117.6 MHz grade, unchanged: 1,140 x 836 um
[[goal]]
figure = "die_area_um2"
max = 953040
