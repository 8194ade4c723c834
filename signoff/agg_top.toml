include = ["signoff/agg_top.limits.toml", "signoff/agg_top.bumps.toml"]
design = "designs/agg_top.json"
patience = 6

[files]
synth = "build/agg_top/synth.v"
odb = "build/agg_top/final.odb"
gds = "build/agg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/agg_top.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/agg_top.sdc"]
vars = { SDC_MODE = "capture" }

[[macro]]
name = "agg_tile"
lef = "build/agg_tile/views/agg_tile.lef"
gds = "build/agg_tile/final.gds"
lib = { slow = "build/agg_tile/views/agg_tile_SS.lib", typical = "build/agg_tile/views/agg_tile_TT.lib", fast = "build/agg_tile/views/agg_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the top's eight chains stitched after placement"

[power]
mode = "func"
workload = "test=workload,seed=1"

[[allow]]
what = "constant_output"
names = ["egr_tile[1]", "egr_tile[4]", "egr_tile[7]", "egr_tile[10]"]
reason = "bit 1 of a slot's tile number is the egress stream, so it is always 0 on stream 0, which carries tiles 0, 1, 4 and 5"

[[crossing]]
scheme = "static"
modes = ["func", "capture"]
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "scan_en is held low in these modes, so every tile chain's first flop takes its functional input and scan_in carries data only in shift mode, where it is timed against clk"
