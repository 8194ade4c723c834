# Lizardfish-AGG

Lizardfish-AGG is the streaming group-by aggregator of a storage-analytics chip, in ASAP7 at
1.0 GHz. Eight copies of one logic-only tile (`agg_tile`) each take one ingress stream of an
8-row block per cycle, sort the block by key in a bitonic network, fold equal keys into runs
and open groups carried across blocks, and emit partial groups (key, 32-bit sum, 16-bit count).
The top level (`agg_top`) retimes the 2,048-bit ingress from the south edge to the tiles and
packs the tile outputs onto two egress streams of four groups a beat. There are no macros.

![placed top](runs/agg_top-place.png)

The design as a whole is not signed off. The tile (`agg_tile`) is routed and its whole
sign-off run gives `SIGNOFF PASS` (run tile-final-2); the top is placed on its floorplan and
is being taken through its clock tree and routing, so it has no sign-off run yet. The open
items are in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clock at SS, tile | 1.0 GHz, slack >= 0 | setup +14.5 ps, hold +3.5 ps, every mode and corner, extracted | tile-final-2, `312452b` |
| clock at SS, top | 1.0 GHz, slack >= 0 | setup +3.0 ps placed with ideal clocks; after the tree -103.1 ps setup (egr_ready into the output head gates) and -5.9 ps hold (open) | top-place-2 `83c424f`, top-cts-6 `f212f54` |
| throughput, tile | 8 rows per cycle | 8.000 | tile bench workload run, `312452b` |
| throughput, top | 64 rows per cycle | 64.000 | top bench workload run, `3167014` |
| latency, tile port to port | at most 18 cycles | 13 | tile bench latency run, `312452b` |
| tile utilization | 52% | 55.3% routed (open) | tile-final-2, `312452b` |
| channels between tiles | at most 12 um | 4.43 um placed | top-place-2, `83c424f` |
| SLVT share | at most 28% | tile 9.1% routed, top 0.1% placed | tile-final-2, top-place-2 |
| static IR drop, 1.25 times peak power | at most 3% per rail, tile share 0.6% | tile alone 0.33% at 1.0 times, fed at its M6 pins; per-instance report not built | tile-final-2, `312452b` |
| DRC, LVS, routing, tile | clean | 0 beyond stock markers, clean, 0 | tile-final-2, `312452b` |
| cells, tile | 26,000 planned, 52,000 ceiling | 38,803 at synthesis, 40,529 routed | tile-final-2 |
| cells, top's own logic | 15,000 planned, 30,000 ceiling | 26,658 at synthesis, 32,083 placed | top-synth-2, top-place-2 |
| mutants caught | 85% of 30, 70% of 20 in control | tile 100% and 100%, top passes with 2 survivors | signoff mutants, `312452b` and `3167014` |
| coverage | 90% lines and branches | tile 100% and 100%, top passes | signoff coverage, `312452b` and `3167014` |

## Use

Tools: the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run` counts as signed off; the open items are in `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, mutants), the tile flow through global placement with its checks, early sign-off of both levels |
| `make place` | tile synthesis, floorplan, grid, scan swap and placement (`LEVEL=agg_tile`) |
| `make gds` | the tile through clock tree, routing and GDS |
| `make views` | the tile's LEF and Liberty for the top, one corner a session |
| `make scan-shift` | a shift through each of the tile's four chains on its final netlist |
| `make four-state` | an Icarus run of the tile's final netlist from an unknown state: no control output unknown after reset |
| `make top-place` | top synthesis, floorplan, pins, grid, bumps and placement |
| `signoff run signoff/agg_tile.toml` | sign-off of the tile, then `signoff/agg_top.toml` for the top |

Build output goes to `build/`, which may be a link to a cache folder. A stage is rebuilt when
the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the transaction-level reference model |
| `tb/` | the tile and top benches |
| `constraints/` | one SDC per level, by mode (`func`, `shift`, `capture`, and the flow's) |
| `flow/`, `scripts/` | ORFS settings and the project's own OpenROAD stages and checks |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, records of runs that decided something, pictures |
