# Lizardfish-AGG

Lizardfish-AGG is the streaming group-by aggregator of a storage-analytics chip, in ASAP7 at
1.0 GHz. Eight copies of one logic-only tile (`agg_tile`) each take one ingress stream of an
8-row block per cycle, sort the block by key in a bitonic network, fold equal keys into runs
and open groups carried across blocks, and emit partial groups (key, 32-bit sum, 16-bit count).
The top level (`agg_top`) retimes the 2,048-bit ingress from the south edge to the tiles and
packs the tile outputs onto two egress streams of four groups a beat. There are no macros.

![the top of top-patch-6 after its final stage](runs/agg_top-eco-18-final.png)

The design as a whole is not signed off. The tile (`agg_tile`) is: its whole sign-off run gives
`SIGNOFF PASS agg_tile` (setup +18.0 ps, hold +1.3 ps, 51.87% utilization) on the layout of
tile-final-6 with the present RTL (`1c3182b`, `runs/agg_tile-final-6-1c3182b-signoff.txt`), as it did
for tile-final-5 (also with `--release`, `runs/agg_tile-release-signoff.txt`) and for tile-final-6
at `a293e0f`.

The RTL's assertions stay off from a scan shift until their module's next reset has ended
(Specification, Clocks, resets and modes), so a simulation of the design's own files runs shift and
capture with every assertion on. Synthesis gives the same tile and top netlists with that change,
apart from source-line attributes, so the layouts were kept (record `runs/assertion-mend.rst`).

The release is the tile of tile-final-6 and the top of top-patch-6 (`make top-gds` at `de4d3df`;
record `runs/top-eco-18.rst`), the top rebuilt from its sources with the patch stage routing on M2 to
M7 only. It replaces release 1.0 (tile-final-5 and top-eco-16), whose top had two supply shorts in LVS
and nine routing shorts and whose databases were lost. The top of top-patch-6 passes LVS and DRC
and has no signal wire on M8, but it is not signed off: its whole sign-off run gives `SIGNOFF FAIL agg_top` on the items below and on three pending rows that no longer failed and were removed, so every failure of that run now stands under a row of `signoff/pending` (the run was not repeated) (`runs/agg_top-patch-6-signoff.txt`). Its
open items are in the table below.

The top (`agg_top`) has a port row of cell rows along the south edge for its port registers, clocked
from a trunk of its own (record `runs/top-port-row.rst`). After the detailed route, an ECO repairs
slew, setup and hold with new cells and routes the whole top again, a trim changes only
threshold-voltage flavours on the ECO's wires, and a patch bypasses the delay buffers of late port
registers' clock lines, takes drivers still over the slew limit one drive strength up, puts hold
buffers at the ends still short, and routes the whole top again (Specification, Timing results).

| Item | Figure in top-patch-6 | Cause |
|---|---|---|
| routing | 2 M3 spacing markers between scan enable branches (`scan_enable_1_40722440`, `scan_enable_1_48322516`) and `VSS` in the port row; no short | at each, an M3 segment of the scan enable net ends 14 nm below the M3 landing of the grid's via stack from the `VSS` follow-pin to the M7 strap; the same two in top-patch-5 |
| timing at sign-off | setup +24.6 ps at SS; hold -0.56 ps at FF at 1 endpoint in every mode (`gen_tile[5].u_tile_skid.head_stored[181]` into `gen_column[1].u_column_skid.head_stored[249]`), passes at SS and TT; slew over 320 ps at 22 pins at SS and 4 at TT and FF, worst 400.1 ps at `place18325/A` | the hold end lies short of the patch's own 2 ps target, which it reads with SS and FF loaded together; the three worst slew pins are the far ends of single-load crossing nets of 175 um to 182 um from a BUFx16f |
| flat timing | `make flat-timing` fails on top-patch-6 with tile-final-6: top-to-tile hold -12.31 ps at FF (`gen_tile[4].u_retime_tile` into `u_tile4`) and -0.54 ps at TT; setup passes (+18.01 ps at SS, inside a tile), tile-to-top hold passes (+15.33 ps at FF) | the tiles' registers lie 70.4 ps to 96.5 ps after the top's mean at SS (`make top-clocks`), later than the top's tree was balanced for |
| port registers from the mean | -23.9 ps to +42.0 ps at SS, 192 of 2,732 beyond 30 ps; -19.6 to +35.6 ps at TT (52), -18.6 to +32.0 ps at FF (16) | the output register heads of stream 1, late at every corner; the patch brought the port registers from +72.2 ps to +45.4 ps at SS on the ECO's extraction |
| hold buffers | 10,882 against fewer than 4,000: 5,789 at the tree stage, 1,374 at global route, 2,658 in the ECO and 1,061 in the patch | ingress into retime A and the tiles' egress into the skids (record `top-global-route.rst`) |
| top throughput at one group a block | 60.24 and 61.54 rows a cycle for fixed patterns of 16 and 15 groups in 16 blocks (`make top-rate`), against 64 | the packs never split a beat and the tile skids hold 2 beats however few entries they carry, so slots stay empty and tiles are held |
| Liberty clock tree paths | in the timing models of top-patch-6 the minimum clock tree path exceeds the maximum at every corner (610.9 ps and 490.1 ps at SS) | not analysed; the integration notes give the mean arrival to use instead |

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clock at SS, tile | 1.0 GHz, slack >= 0 | setup +18.0 ps, hold +1.3 ps (FF), every mode and corner | sign-off of tile-final-6 with the RTL of `1c3182b`; tile-final-5, `5649271` |
| clock at SS, top | 1.0 GHz, slack >= 0 | sign-off of top-patch-6: setup +24.6 ps at SS, hold -0.56 ps at FF at 1 endpoint, a tile skid head into a column skid head (open); its final stage read +9.4 ps and -0.6 ps; top-patch-5 had +26.9 ps and -1.2 ps at 8 endpoints | top-patch-6, `de4d3df`, record `top-eco-18.rst` |
| hold buffers, top | fewer than 4,000 | 10,882 in top-patch-6, as in top-patch-5: 5,789 at the tree stage (top-cts-37 as top-cts-36), 1,374 at global route (top-grt-34), 2,658 in the ECO and 1,061 in the patch, most of them at the ingress into retime A and the tiles' egress into the skids; top-eco-17 had 10,166 (open) | top-patch-6, `de4d3df`; classes from top-cts-27, record `top-global-route.rst` |
| port registers from the mean | within 30 ps at every corner | on the extracted wires of top-patch-6 (`make top-clocks` with its final SPEF): -23.9 ps to +42.0 ps at SS, 192 of 2,732 beyond 30 ps, -19.6 ps to +35.6 ps at TT (52) and -18.6 ps to +32.0 ps at FF (16), the late end at the output register heads of stream 1 (open); top-eco-17: -27.8 ps to +68.6 ps at SS | top-patch-6, `de4d3df` |
| throughput, tile | 8 rows per cycle | 8.000 | sign-off bench of tile-final-5, `5649271` |
| throughput, top | 64 rows per cycle while the data averages one group a block or fewer | 64.000 in the workload run (0.553 groups a block) and with exactly one group in every block (run `one_group`); 60.24 and 61.54 rows a cycle for fixed patterns of 16 and 15 groups in 16 blocks (`make top-rate`, fails; open) | top bench, `cb5c593` |
| latency, tile port to port | at most 18 cycles | 13 | sign-off bench of tile-final-5, `5649271` |
| tile utilization | 52% | 51.87% (`make layout-checks`), 51.5% (sign-off cell area) | tile-final-5, `d646318` |
| channels between tiles | at most 12 um | 11.394 um (`make layout-checks`) | top-patch-6 |
| die | about 2:1, at most 164,000 um2 and at least 1.8:1 | 543.294 x 300.240 um, 163,118 um2, 1.81:1 (port row of 48 rows); top-route-4 was 543.294 x 291.330 um | top-place-15, `eaf19d5` |
| SLVT share | at most 28% | tile 9.04%, top 1.95%, all 7.93% (`make layout-checks`) | tile-final-6, top-patch-6 |
| static IR drop, 1.25 times peak power | at most 3% per rail | `make ir-instances` on top-patch-6: 2.549% worst per instance (u_tile1 VSS, top 1.900% and tile 0.649%), the top's own cells 2.302% on VDD and 2.109% on VSS (excerpt `runs/agg_top-patch-6-ir.txt`); top-patch-5: 2.549% | top-patch-6, `de4d3df` |
| static IR drop, sign-off | at most 1.8% | top-patch-6: 1.60% on VDD and 1.72% on VSS at 0.212 W, both pass, as top-patch-5; top-eco-17: 1.62% and 1.76% | `signoff` on top-patch-6, `de4d3df` |
| DRC, LVS, routing, tile | clean | 0 beyond stock markers, clean, clean | sign-off of tile-final-5 |
| cells, tile | 26,000 planned, 52,000 ceiling | 38,801 at synthesis, 40,892 routed | tile-final-5 |
| cells, top's own logic | 15,000 planned, 30,000 ceiling | 29,547 at synthesis, 27,507 without its 2,040 buffers, 13,035 flops (with the output register and chain ends); 60,269 standard cells in the final stage of top-patch-6 (`make layout-checks`, filler, tap and decap cells not counted), as in top-patch-5; top-eco-17 had 59,682 | top-eco-18 synthesis, top-patch-6 |
| DRC, LVS, routing, top | clean | sign-off of top-patch-6: LVS passes with no short; DRC passes (341 of 1,705 windows drawn); routing fails on 2 M3 spacing markers (scan enable to `VSS`, no short) and has no wire on M8; top-patch-5 had 86 nets on M8 and no DRC verdict, top-eco-16 had 2 LVS shorts and 9 routing shorts (open) | sign-off of top-patch-6, `de4d3df` |
| mutants caught | 85% of 30, 70% of 20 in control | tile passes with 1 survivor (review W3), top passes with 1 survivor (review W2), both with the scan runs | `signoff run --only coverage,mutants` at `bd9bad5` |
| coverage | 90% lines and branches | tile and top pass, also in CI | `signoff run --only coverage,mutants` at `bd9bad5` |

The project's own checks and where they stand (figures from the runs named above):

| Check | Command | Result |
|---|---|---|
| scan shift, tile | `make scan-shift` | 4 chains, 7,440 flops pass on the tile of tile-final-5 |
| scan shift, top | `make scan-shift-top` | 40 chains, 72,555 flops pass on the routed top of top-patch-6 with tile-final-6 (and of top-patch-5, top-eco-17 and top-eco-16) |
| four-state, tile and top | `make four-state`, `make four-state-top` | the tile of tile-final-5 passes (control outputs known from cycle 6); the routed top of top-patch-6 passes (from cycle 7), as did top-patch-5 and top-eco-17 |
| scan_in loads behind its false path | `make scan-paths` | passes on top-patch-6: every scan_in reaches only the SI of its chain's first flop |
| flat timing | `make flat-timing` | fails on top-patch-6 with tile-final-6: top-to-tile hold misses by 12.31 ps at FF (`gen_tile[4].u_retime_tile` into `u_tile4`) and by 0.54 ps at TT, in every mode; setup passes (+18.01 ps at SS), tile-to-top hold passes (+15.33 ps at FF); top-patch-5 missed by 12.36 ps at FF |
| SLVT, utilization, channels, pins, layers, spine | `make layout-checks` | 13 of 13 pass on tile-final-6 and the routed top of top-patch-6 (no signal wire on M8); widest spine cut 1,380 routed nets over 4,374 tracks (centre); top-patch-5 failed top layers with 112 um of signal wire on M8 |
| floorplan of the placed top: tiles, channels, aspect, outline goal, pin order, port row | `make top-check` | passes on top-place-31 and top-place-30 (163,119 um2, 3,310 port registers all in the 12.96 um port row, 2,692 south pins in byte-lane order); fails on the placement of top-route-4, whose 2,200 port registers stand in the spine |
| IR per instance at 1.25 times the power | `make ir-instances` | passes on top-patch-6: worst u_tile1 VSS 2.549% (top 1.900%, tile 0.649%), the top's own cells 2.302% (VDD) and 2.109% (VSS), at 1.25 times the workload's power (excerpt `runs/agg_top-patch-6-ir.txt`) |
| egress packing rate of the top | `make top-rate` | fails at `a293e0f`: 64.000 rows a cycle with one group in every block, 60.240 and 61.538 for the two fixed patterns of 16 and 15 groups in 16 blocks |
| hand-off views of both levels | `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and each mode's SDC: passes on top-patch-6 with tile-final-6 (12 minutes); in its top's timing models the minimum clock tree path at `clk` exceeds the maximum (610.9 ps and 490.1 ps at SS, 389.7 ps and 332.3 ps at FF), which was not analysed; the models of top-eco-16 gave 417.2 ps and 742.4 ps at SS |

No SDC limits the slew of clock paths, so there is no clock-slew script; sign-off holds the
clock-pin slew.

## Use

Tools: the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off; the open items
are in `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, coverage, mutants), the tile flow through global placement with its checks, early sign-off of both levels |
| `make place`, `make gds`, `make views` | tile synthesis to placement, to GDS, and its LEF and Liberty one corner a session (`LEVEL=agg_tile`) |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-trim`, `make top-patch`, `make top-gds` | the top's stages |
| `make signoff` | every level from its sources to GDS, the sign-off command at each level, then every check above |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and each mode's constraints of both levels in `build/handoff` |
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
