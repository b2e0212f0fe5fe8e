# Engine partition of the 2K-window derivative: implementation settings
include = "signoff/rld_engine_2k.limits.toml"
patience = 2
design = "designs/rld_engine_2k.json"

[[mode]]
name = "func"
sdc = ["constraints/rld_engine_2k.sdc"]
vars = { RLD_GRADE = "117" }

[[mode]]
name = "shift"
sdc = ["constraints/rld_engine_2k.sdc"]
vars = { RLD_GRADE = "117" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# the bank SRAM is the top's; the engine's bench runs inside the slice and needs its model
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# release 1.2 clock tree: insertion delay and skew at the registers, slow corner
[[goal]]
figure = "clock_latency_ns"
max = 1.40

[[goal]]
figure = "clock_skew_ns"
max = 0.15

[files]
synth = "build/rld_engine_2k/results/ihp-sg13g2/rld_engine_2k/base/1_2_yosys.v"
def = "build/rld_engine_2k/results/ihp-sg13g2/rld_engine_2k/eco/6_final.def"
gds = "build/rld_engine_2k/results/ihp-sg13g2/rld_engine_2k/eco/6_final.gds"

[[allow]]
what = "unread_input"
names = ["disp_data[14]", "disp_data[15]", "disp_data[30]", "disp_data[31]", "disp_data[32]", "disp_data[33]", "disp_data[43]", "disp_data[44]", "disp_data[45]", "disp_data[46]", "disp_data[47]", "disp_data[48]", "disp_data[49]", "disp_data[50]", "disp_data[51]", "disp_data[52]", "disp_data[53]"]
reason = "bits of the dispatched run word that its format leaves 0, and the row's window base and engine bits, which the engine takes from cfg_base and engine_id"

# port budgets of the engine, derived in Port budgets; named entries first, since
# the first entry that matches a port binds
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 15.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 15.0]
load_ff = 250

[[timing.port]]
name = "*"
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 250
