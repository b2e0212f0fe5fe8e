# Slice top level, 142.9 MHz grade, release 1.6 ECO: the layout, macros,
# modes, allowances, files and frozen table are those of rld_slice_eco; the
# modes read the same constraints with the grade's period and port budgets,
# and the engine macro reads the engine grade run's report.
include = "signoff/rld_slice_143.limits.toml"
patience = 2
design = "build/eco/rld_slice.json"

# The engine's timing views: its hand-off views in a whole run. CI's early run
# has only the placed engine, so it gives that folder's views by -D.
[vars]
engine_timing = "build/handoff/rld_engine"

[[mode]]
name = "func"
sdc = ["constraints/rld_slice.sdc"]
vars = { RLD_GRADE = "143" }

[[mode]]
name = "shift"
sdc = ["constraints/rld_slice.sdc"]
vars = { RLD_GRADE = "143" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["run_data[30]", "run_data[31]", "run_data[48]", "run_data[49]", "run_data[50]", "run_data[51]", "run_data[52]", "run_data[53]", "run_data[54]", "run_data[55]", "run_data[60]", "run_data[61]"]
reason = "fields of the run and config words that the interface ignores"

# the functional reset enters through the two-stage synchronizer; scan shift is not searched
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asynchronous at the slice's pin and is released through rld_reset_sync"

# the engine partition, hardened at its own level
[[macro]]
name = "rld_engine"
lef = "build/rld_engine/results/ihp-sg13g2/rld_engine/base/rld_engine.lef"
gds = "build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.gds"
report = "build/signoff/rld_engine_143/report.json"
lib = { slow = "$engine_timing/rld_engine_slow.lib", fast = "$engine_timing/rld_engine_fast.lib", typical = "$engine_timing/rld_engine_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; a segment of top flops follows each engine chain"

# drivers of the clock and reset, and the ports in the modes the specification leaves open:
# scan ports in func at a quarter of the period, functional ports in shift at their func budgets
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.75]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.75]
load_ff = 20

[[timing.port]]
name = "run_valid"
modes = ["shift"]
input_ns = [0.0, 4.55]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "run_data*"
modes = ["shift"]
input_ns = [0.0, 4.55]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "run_ready"
modes = ["shift"]
output_ns = [0.0, 4.55]
load_ff = 50

[[timing.port]]
name = "res_valid"
modes = ["shift"]
output_ns = [0.0, 3.15]
load_ff = 20

[[timing.port]]
name = "res_data*"
modes = ["shift"]
output_ns = [0.0, 3.15]
load_ff = 20

[[timing.port]]
name = "res_ready"
modes = ["shift"]
input_ns = [0.0, 3.15]
driver = "sg13g2_buf_2"

# The bench runs at the design's 8.5 ns unless told otherwise, and power is
# judged at the grade's period.
[power]
workload = "case=workload +period_ns=7.0"

[files]
synth = "build/rld_slice/results/ihp-sg13g2/rld_slice/no_prior/1_2_yosys.v"
def = "build/rld_slice/results/ihp-sg13g2/rld_slice/no_prior/6_final.def"
gds = "build/rld_slice/results/ihp-sg13g2/rld_slice/no_prior/6_final.gds"

# Over 10,000 cells, the extra rules are left out as at a release.
[decks]
extra_rules = false

# The ECO joins spare cells of the release 1.5 layout to functional nets in
# place of their ties and routes those nets again, so every cell keeps its
# place, and the base layers and the power-only layers stay as they were.
[frozen]
start = "build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.6 adds the end word's no-prior flag on the spare cells of the routed release 1.5 slice"

# targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
