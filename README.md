# Lizardfish-AGG

Lizardfish-AGG is the streaming group-by aggregator of a storage-analytics chip, in ASAP7 at
1.0 GHz. Eight copies of one logic-only tile (`agg_tile`) each take one ingress stream of an
8-row block per cycle, sort the block by key in a bitonic network, fold equal keys into runs
and open groups carried across blocks, and emit partial groups (key, 32-bit sum, 16-bit count).
The top level (`agg_top`) retimes the 2,048-bit ingress from the south edge to the tiles and
packs the tile outputs onto two egress streams of four groups a beat. There are no macros.

![the top of top-eco-16 after its final stage](runs/agg_top-final.png)

The design as a whole is not signed off. The tile (`agg_tile`) is: its whole sign-off run gives
`SIGNOFF PASS agg_tile` (setup +18.0 ps, hold +1.3 ps, 51.87% utilization), first as tile-final-5
(also with `--release`, `runs/agg_tile-release-signoff.txt`) and again as tile-final-6, rebuilt from
the present sources with the same cells and slacks (`runs/agg_tile-final-6-signoff.txt`).

Release 1.0 is the tile of tile-final-5 (sources `5649271`) and the top of top-eco-16 (sources
`e7ad9fd`), the best routed databases when it was made, with the open items below. Its top fails
sign-off (`runs/agg_top-eco-16-signoff.txt`): setup, hold, the port-register skew, the grid and the
static drop pass, but LVS finds two supply shorts and routing nine shorts on M3 and M6, so that
database cannot pass chip LVS. The databases of release 1.0 were in an earlier build folder and have
not been made again, and no later top is free of shorts and signed off to replace it.

The top (`agg_top`) has a port row of cell rows along the south edge for its port registers, clocked
from a trunk of its own (record `runs/top-port-row.rst`). After the detailed route, an ECO repairs
slew, setup and hold with new cells and routes the whole top again, a trim changes only
threshold-voltage flavours on the ECO's wires, and a patch bypasses the delay buffers of late port
registers' clock lines, takes drivers still over the slew limit one drive strength up, puts hold
buffers at the ends still short, and routes the whole top again (Specification, Timing results).
The last top through sign-off is top-eco-17 (`a592b17`, before the patch stage): no routing
violation, no LVS short and no DRC marker beyond a stock block's, but hold fails at FF and the
port-register skew at SS and TT (`runs/agg_top-eco-17-signoff.txt`). Its database was lost with the
same build folder.

The top rebuilt from the present sources, top-eco-18 (record `runs/top-eco-18.rst`), repeats
top-eco-17's synthesis, placement and tree. Its ECO's full route ended with 2 violations, one a
supply short on M3, and the trim at +9.9 ps of setup and -5.7 ps of hold. The patch's first run
(top-patch-3) brought the port registers from +72.2 ps to +45.4 ps of the mean at SS and stopped in
its router (`DRT-1231`). Its second run (top-patch-4), which routes the whole top again, ended with
106 routing violations in the port row, around 45 hold buffers that the stage had left locked off
the rows, and its final stage stopped at the placement check. The stage now takes its list of routed
cells after the port-row step, which mends that cause, and that change has not been run. No database of
top-eco-18 has been through sign-off, so the open items below keep top-eco-17's figures:

| Item | Figure in top-eco-17 (top-eco-16) | Cause |
|---|---|---|
| hold | -16.8 ps at FF at sign-off, 862 endpoints, the ingress into retime A (top-eco-16 passed, +1.5 ps) | the flow's stages load SS and FF together and count the ingress budget at FF from a register 11.5 ps later than the one sign-off takes at FF alone |
| slew | 8 pins over 320 ps at SS, worst 355.7 ps (72 pins, worst 490.4 ps) | the inputs of five placement buffers, two AO22 and a retime B register, not yet read; the patch now takes drivers still over 310 ps one drive strength up, not yet through sign-off |
| port-register skew at sign-off | 68.6 ps at SS (53 of 2,727 over 50 ps) and 56.7 ps at TT (top-eco-16 passed) | the output register heads of stream 1, behind delay lines that the balance set on global-route estimates, which put the other registers about 43 ps later than the route's extraction; the patch's port-row step, not yet through sign-off, takes steps off those lines |
| flat timing | `make flat-timing` | fails on top-eco-17 with tile-final-5: the top's ingress into retime A misses hold by 16.76 ps at FF (as at sign-off), and top-to-tile hold by 11.95 ps at FF (`gen_tile[4].u_retime_tile` into `u_tile4`); setup passes (+5.63 ps at SS), tile-to-top hold passes (+6.21 ps at FF); top-eco-16 failed tile-to-top hold by 4.43 ps |
| port registers from the mean | -27.8 ps to +68.6 ps at SS, 391 beyond 30 ps (-41.5 ps to +42.7 ps, 413) | output register heads of stream 1 late at every corner |
| hold buffers | 10,166 against fewer than 4,000 (10,938) | ingress into retime A and the tiles' egress into the skids |
| top throughput at one group a block | 60.24 and 61.54 rows a cycle for fixed patterns of 16 and 15 groups in 16 blocks (`make top-rate`), against 64 | the packs never split a beat and the tile skids hold 2 beats however few entries they carry, so slots stay empty and tiles are held |
| shorts in release 1.0 | the top of top-eco-16 fails LVS with 2 supply shorts (`VDD` to `_01296_`, `VSS` to `_18022_`, each with two crossing nets) and routing with 9 shorts on M3 and M6; it cannot pass chip LVS | the M6 shorts are jogs of south-row crossings into the tiles (record `top-eco-17.rst`), the M3 shorts were not analysed; top-eco-17 has neither, but it is not the release |

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clock at SS, tile | 1.0 GHz, slack >= 0 | setup +18.0 ps, hold +1.3 ps (FF), every mode and corner | sign-off of tile-final-5, `5649271`, and of its rebuild tile-final-6, `a293e0f` |
| clock at SS, top | 1.0 GHz, slack >= 0 | sign-off of top-eco-17: setup +5.6 ps at SS (passes), hold -16.8 ps at FF at 862 endpoints, nearly all the ingress into retime A (open); its final stage read +5.6 ps and -8.3 ps; top-eco-16 passed with +1.6 ps and +1.5 ps | top-eco-17, `a592b17`, record `top-eco-17.rst`; top-eco-16, `e7ad9fd` |
| hold buffers, top | fewer than 4,000 | 10,166 in top-eco-17: 5,789 at the tree stage (top-cts-36), 1,662 at global route (top-grt-31) and 2,715 in the ECO, most of them at the ingress into retime A and the tiles' egress into the skids; top-eco-16 had 10,938 (open) | top-eco-17; classes from top-cts-27, record `top-global-route.rst` |
| port registers from the mean | within 30 ps at every corner | on the extracted wires of top-eco-17 (`make top-clocks` with its SPEF): -27.8 ps to +68.6 ps at SS, 391 of 2,732 beyond 30 ps, -20.2 ps to +56.7 ps at TT (202) and -20.4 ps to +49.5 ps at FF (99), the late end at the output register heads of stream 1; sign-off's port-register skew fails at SS and TT (68.6 ps and 56.7 ps against 50 ps); top-eco-16: -41.5 ps to +42.7 ps at SS, 413 beyond (open) | top-eco-17 |
| throughput, tile | 8 rows per cycle | 8.000 | sign-off bench of tile-final-5, `5649271` |
| throughput, top | 64 rows per cycle while the data averages one group a block or fewer | 64.000 in the workload run (0.553 groups a block) and with exactly one group in every block (run `one_group`); 60.24 and 61.54 rows a cycle for fixed patterns of 16 and 15 groups in 16 blocks (`make top-rate`, fails; open) | top bench, `cb5c593` |
| latency, tile port to port | at most 18 cycles | 13 | sign-off bench of tile-final-5, `5649271` |
| tile utilization | 52% | 51.87% (`make layout-checks`), 51.5% (sign-off cell area) | tile-final-5, `d646318` |
| channels between tiles | at most 12 um | 11.394 um (`make layout-checks`) | top-eco-17 |
| die | about 2:1, at most 164,000 um2 and at least 1.8:1 | 543.294 x 300.240 um, 163,118 um2, 1.81:1 (port row of 48 rows); top-route-4 was 543.294 x 291.330 um | top-place-15, `eaf19d5` |
| SLVT share | at most 28% | tile 9.04%, top 1.77%, all 7.91% (`make layout-checks`) | tile-final-5, top-eco-17 |
| static IR drop, 1.25 times peak power | at most 3% per rail | `make ir-instances` on top-eco-17: 2.548% worst per instance (u_tile1 VSS, top 1.899% and tile 0.649%), the top's own cells 2.659% on VDD and 2.216% on VSS (excerpt `runs/agg_top-eco-17-ir.txt`); top-eco-16: 2.541%, own cells 1.987% and 2.083% | top-eco-17, `a592b17` |
| static IR drop, sign-off | at most 1.8% | top-eco-17: 1.62% on VDD and 1.76% on VSS at 211.61 mW, both pass; top-eco-16: 1.67% on VDD and 1.76% on VSS at 212.46 mW | `signoff` on top-eco-17, `a592b17`; top-eco-16, `e7ad9fd` |
| DRC, LVS, routing, tile | clean | 0 beyond stock markers, clean, clean | sign-off of tile-final-5 |
| cells, tile | 26,000 planned, 52,000 ceiling | 38,801 at synthesis, 40,892 routed | tile-final-5 |
| cells, top's own logic | 15,000 planned, 30,000 ceiling | 29,696 at synthesis, 27,760 without its 1,936 buffers, 13,035 flops (with the output register and chain ends); 59,682 in the final stage of top-eco-17, of which 31,286 buffers (top-eco-16: 60,139 and 31,723) | top-synth-4, top-eco-17 |
| DRC, LVS, routing, top | clean | sign-off of top-eco-17: no routing violation (the router's ECO round left one recheck marker, which sign-off does not find), LVS clean of shorts, DRC clean of every rule beyond a stock block's on the 341 windows drawn; top-eco-16 had 17 routing markers, 2 LVS shorts and 2 M5.AUX.3 markers | sign-off of top-eco-17, `a592b17`; top-eco-16, `e7ad9fd` |
| mutants caught | 85% of 30, 70% of 20 in control | tile passes with 1 survivor (review W3), top passes with 1 survivor (review W2), both with the scan runs | `signoff run --only coverage,mutants` at `bd9bad5` |
| coverage | 90% lines and branches | tile and top pass, also in CI | `signoff run --only coverage,mutants` at `bd9bad5` |

The project's own checks and where they stand (figures from the runs named above):

| Check | Command | Result |
|---|---|---|
| scan shift, tile | `make scan-shift` | 4 chains, 7,440 flops pass on the tile of tile-final-5 |
| scan shift, top | `make scan-shift-top` | 40 chains, 72,555 flops pass on the routed top of top-eco-17 with tile-final-5 (and of top-eco-16) |
| four-state, tile and top | `make four-state`, `make four-state-top` | the tile of tile-final-5 passes (control outputs known from cycle 6); the routed top of top-eco-17 passes (from cycle 7) |
| scan_in loads behind its false path | `make scan-paths` | passes on top-eco-17: every scan_in reaches only the SI of its chain's first flop |
| flat timing | `make flat-timing` | fails on top-eco-17 with tile-final-5: the top's ingress into retime A misses hold by 16.76 ps at FF (as at sign-off), and top-to-tile hold by 11.95 ps at FF (`gen_tile[4].u_retime_tile` into `u_tile4`); setup passes (+5.63 ps at SS), tile-to-top hold passes (+6.21 ps at FF); top-eco-16 failed tile-to-top hold by 4.43 ps |
| SLVT, utilization, channels, pins, layers, spine | `make layout-checks` | 13 of 13 pass on tile-final-5 and the routed top of top-eco-17; widest spine cut 1,378 routed nets over 4,374 tracks (centre) |
| floorplan of the placed top: tiles, channels, aspect, outline goal, pin order, port row | `make top-check` | passes on top-place-31 and top-place-30 (163,119 um2, 3,310 port registers all in the 12.96 um port row, 2,692 south pins in byte-lane order); fails on the placement of top-route-4, whose 2,200 port registers stand in the spine |
| IR per instance at 1.25 times the power | `make ir-instances` | passes on top-eco-17: worst u_tile1 VSS 2.548% (top 1.899%, tile 0.649%), the top's own cells 2.659% (VDD) and 2.216% (VSS), at 1.25 times the workload's power (excerpt `runs/agg_top-eco-17-ir.txt`) |
| egress packing rate of the top | `make top-rate` | fails at `a293e0f`: 64.000 rows a cycle with one group in every block, 60.240 and 61.538 for the two fixed patterns of 16 and 15 groups in 16 blocks |
| hand-off views of both levels | `make handoff` | passes on top-eco-17 with tile-final-5 and on top-eco-16: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and each mode's SDC; on top-eco-16 the top's clock pin reaches its registers in 417.2 ps to 822.0 ps at SS and 273.3 ps to 504.8 ps at FF |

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
