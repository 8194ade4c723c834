include = "signoff/agg_tile.limits.toml"
design = "designs/agg_tile.json"
patience = 3

[files]
synth = "build/agg_tile/synth.v"
odb = "build/agg_tile/final.odb"
gds = "build/agg_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/agg_tile.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/agg_tile.sdc"]
vars = { SDC_MODE = "capture" }

# tile port budgets: registered ports get half a period on each side of the edge, egr_ready
# leaves most of the cycle to the E2 hold, and the min of -20 ps leaves room for the clock
# skew across the edge
[[timing.port]]
name = "egr_ready"
modes = ["func", "capture"]
input_ns = [-0.02, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "egr_ready"
modes = ["shift"]
input_ns = [-0.02, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func", "capture"]
input_ns = [-0.02, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [-0.02, 6.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ing_*"
modes = ["func", "capture"]
input_ns = [-0.02, 0.5]
output_ns = [-0.02, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [-0.02, 5.0]
output_ns = [-0.02, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "egr_*"
modes = ["func", "capture"]
input_ns = [-0.02, 0.5]
output_ns = [-0.02, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [-0.02, 5.0]
output_ns = [-0.02, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func", "capture"]
input_ns = [-0.02, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.02, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [-0.02, 0.5]
output_ns = [-0.02, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.02, 5.0]
output_ns = [-0.02, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk"
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the four chains stitched after placement"

[power]
mode = "func"
workload = "test=workload,seed=1"
