# Ourinhos-RLD slice of the 2K-window derivative, top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic, engines excluded (estimate 14,000, ceiling twice that)
cells = 28000

[limits]
# 3 % static drop per rail in all, shared equally with the engine partition
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

# run input from the compare block across the die
[[timing.port]]
name = "run_valid"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "run_data*"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "run_ready"
modes = ["func"]
output_ns = [0.0, 5.5]
load_ff = 50

# result output to the adjacent DMA block
[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [0.0, 3.8]
load_ff = 20

[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [0.0, 3.8]
load_ff = 20

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 3.8]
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

# sustained run rate on the bench's workload of about 4,096 runs, in runs per 1000 cycles, fill and drain latency included; 980 fails a slice below about 0.99 runs a cycle, as 970 does over 2,048 runs
[[goal]]
figure = "bench_runs_per_kcycle"
min = 980

# the slice with its engines on the bench's workload: the slice's power goal of release 1.2
[[goal]]
figure = "power_mw"
max = 86.7

# outline fixed at the derivative's RTL freeze: 3,225 x 2,798 um, a stacked pair of banks in each engine row
[[goal]]
figure = "die_area_um2"
max = 9023550
