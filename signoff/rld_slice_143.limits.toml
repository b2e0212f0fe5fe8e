# Ourinhos-RLD slice, top level, 142.9 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic, engines excluded (estimate 14,000, ceiling twice that)
cells = 28000

[limits]
# 3 % static drop per rail in all, shared equally with the engine partition
ir_drop_pct = 1.5
# clock pin slew at typical, kept 10 % inside the kit's 150 ps at this grade
clock_slew_ps = 135

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

# The neighbours run at this grade too, so each interface keeps its share of
# the period at 117.6 MHz (5.5 and 3.8 of 8.5 ns), rounded up against the slice.

# run input from the compare block across the die
[[timing.port]]
name = "run_valid"
modes = ["func"]
input_ns = [0.0, 4.55]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "run_data*"
modes = ["func"]
input_ns = [0.0, 4.55]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "run_ready"
modes = ["func"]
output_ns = [0.0, 4.55]
load_ff = 50

# result output to the adjacent DMA block
[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [0.0, 3.15]
load_ff = 20

[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [0.0, 3.15]
load_ff = 20

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 3.15]
driver = "sg13g2_buf_2"

# scan shift ports, tester timing at a quarter of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

# sustained run rate on the bench's workload, in runs per 1000 cycles, fill and drain latency included
[[goal]]
figure = "bench_runs_per_kcycle"
min = 970

# the slice with its engines on the bench's workload: release 1.2's power goal, kept at this grade
[[goal]]
figure = "power_mw"
max = 86.7

# hold at the fast corner with 50 ps beyond its uncertainty, since the grade's repair works closer to the edges
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# outline of the 117.6 MHz grade, unchanged: 2,360 x 2,881 um
[[goal]]
figure = "die_area_um2"
max = 6799160
