# Lizardfish-AGG

Lizardfish-AGG is the streaming group-by aggregator of a storage-analytics chip, in ASAP7 at
1.0 GHz. Eight copies of one logic-only tile (`agg_tile`) each take one ingress stream of an
8-row block per cycle, sort the block by key in a bitonic network, fold equal keys into runs
and open groups carried across blocks, and emit partial groups (key, 32-bit sum, 16-bit count).
The top level (`agg_top`) retimes the 2,048-bit ingress from the south edge to the tiles and
packs the tile outputs onto two egress streams of four groups a beat. There are no macros.

![the top of top-route-10 after its final stage](runs/agg_top-final.png)

The design as a whole is not signed off. The tile (`agg_tile`) is signed off: its whole sign-off
run on tile-final-5 gives `SIGNOFF PASS agg_tile` (setup +18.0 ps, hold +1.3 ps, 51.87%
utilization). The top (`agg_top`) has a port row of cell rows along the south edge for its
port registers, clocked from a trunk of its own (record `runs/top-port-row.rst`), and a band of
16 empty rows above the south row of tiles for the ingress wires (record
`runs/top-detailed-route.rst`). Its first routed database of that design is top-route-10, the
detailed route of top-grt-23 (sources of `ff55020`, route settings of `992d69f`), which ends with
14 router violations. The scripted ECO did not get through its first repair on it, so the final
stage, the GDS and a whole sign-off run with `--record` were made on the route as it stands
(record `runs/top-route-10.rst`); the picture above is that database. That run gives `SIGNOFF FAIL agg_top`:
setup -85.8 ps and hold -72.2 ps, 14 router violations, port-register skew 84.5 ps, and two
faults older than this run, the port row's two lowest rails cut off from the grid and the top
chains' end registers fed from scan_in behind its false path (summary lines in
`runs/agg_top-route-10-signoff.txt`, figures in `runs/signoff.csv`). The floorplan now leaves
the two rows at the die edge out, and the placed top of that floorplan (top-place-26) has each
supply in one piece; it has not been routed yet. The open items, with their figures and causes, are in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clock at SS, tile | 1.0 GHz, slack >= 0 | setup +18.0 ps, hold +1.3 ps (FF), every mode and corner | sign-off of tile-final-5, `5649271` |
| clock at SS, top | 1.0 GHz, slack >= 0 | sign-off of top-route-10 with no ECO: setup -85.8 ps at SS (119 endpoints, a column skid into the output buffer's entries), hold -72.2 ps at SS and -64.5 ps at FF (2,572 endpoints, into the port row, whose clock comes late on extracted wires); at its global route (top-grt-23) -72.2 ps and +0.9 ps (open) | top-route-10, `992d69f`, record `top-route-10.rst` |
| hold buffers, top | fewer than 4,000 | 7,622 in top-route-10: 6,084 at the tree stage and 1,538 at global route; at the tree stage of top-cts-27 the ingress into retime A (2,048 endpoints, -41.9 ps at FF before repair, about two a bit) and the tile egress into the skids (about 1,870) needed them (open) | top-route-10; classes from top-cts-27, record `top-global-route.rst` |
| port registers from the mean | within 30 ps at every corner | on the extracted wires of top-route-10 (`make top-clocks` with its SPEF): -16.7 ps to +84.5 ps at SS, 1,267 of 2,733 beyond 30 ps; -13.8 ps to +66.6 ps at FF (1,378) and -14.8 ps to +73.5 ps at TT (1,343); on the estimates of the same database -35.4 ps to +40.2 ps at SS (open) | top-route-10 |
| throughput, tile | 8 rows per cycle | 8.000 | sign-off bench of tile-final-5, `5649271` |
| throughput, top | 64 rows per cycle | 64.000 | top bench workload run, `00dd0ef` |
| latency, tile port to port | at most 18 cycles | 13 | sign-off bench of tile-final-5, `5649271` |
| tile utilization | 52% | 51.87% (`make layout-checks`), 51.5% (sign-off cell area) | tile-final-5, `d646318` |
| channels between tiles | at most 12 um | 11.394 um (`make layout-checks`) | top-route-10 |
| die | about 2:1, at most 164,000 um2 and at least 1.8:1 | 543.294 x 300.240 um, 163,118 um2, 1.81:1 (port row of 48 rows); top-route-4 was 543.294 x 291.330 um | top-place-15, `eaf19d5` |
| SLVT share | at most 28% | tile 9.04%, top 1.48%, all 7.95% (`make layout-checks`) | tile-final-5, top-route-10 |
| static IR drop, 1.25 times peak power | at most 3% per rail | `make ir-instances` stops on top-route-10 (PSM-0069), because supply pins in the port row's lowest rows are cut off from the grid; before the port row, on top-route-4, 2.708% worst per instance (u_tile1 VSS, top 2.058% and tile 0.649%) and 3.028% for the top's own cells on VDD (open) | top-route-10, top-route-4 |
| static IR drop, sign-off | at most 1.8% | not computed on top-route-10, because VDD and VSS are not each in one piece; 1.67% VDD, 1.73% VSS at 199 mW on top-route-4 (open) | `signoff` on top-route-10 and top-route-4 |
| DRC, LVS, routing, tile | clean | 0 beyond stock markers, clean, clean | sign-off of tile-final-5 |
| cells, tile | 26,000 planned, 52,000 ceiling | 38,801 at synthesis, 40,892 routed | tile-final-5 |
| cells, top's own logic | 15,000 planned, 30,000 ceiling | 29,696 at synthesis, 27,760 without its 1,936 buffers, 13,035 flops (with the output register and chain ends); 55,167 routed in top-route-10, of which 26,861 buffers | top-synth-4, top-route-10 |
| DRC, LVS, routing, top | clean | top-route-10: 14 router violations on M3 (11 shorts, 3 spacings), 2 shorts in LVS, 1,002 pins and shapes of each supply cut off from the grid; DRC has nothing beyond the rules that stock blocks break on 341 of 1,705 windows (open) | sign-off of top-route-10 |
| mutants caught | 85% of 30, 70% of 20 in control | tile passes, top passes with 1 survivor | signoff mutants, `133290f` and `00dd0ef` |
| coverage | 90% lines and branches | tile and top pass, also in CI | signoff coverage |

The project's own checks and where they stand (figures from the runs named above):

| Check | Command | Result |
|---|---|---|
| scan shift, tile | `make scan-shift` | 4 chains, 7,440 flops pass on the tile of tile-final-5 |
| scan shift, top | `make scan-shift-top` | 40 chains, 72,555 flops pass on the routed top of top-route-10 with tile-final-5 |
| four-state, tile and top | `make four-state`, `make four-state-top` | the tile of tile-final-5 passes (control outputs known from cycle 6); the routed top of top-route-10 passes (from cycle 7) |
| scan_in loads behind its false path | `make scan-paths` | fails on top-route-10: scan_in[32] to scan_in[39] reach the D pin of their chain's end register as well as the first flop's SI; the 32 tile chains pass |
| flat timing | `make flat-timing` | fails on top-route-10 with tile-final-5: setup -85.76 ps at SS, hold -72.24 ps at SS and -64.45 ps at FF, tile-to-top hold -6.55 ps at FF, 48 unconstrained endpoints in func and capture (all behind the false path from scan_in); top-to-tile hold passes |
| SLVT, utilization, channels, pins, layers, spine | `make layout-checks` | 13 of 13 pass on tile-final-5 and the routed top of top-route-10; widest spine cut 1,400 routed nets over 4,374 tracks (centre) |
| floorplan of the placed top: tiles, channels, aspect, outline goal, pin order, port row | `make top-check` | passes on top-place-16 (163,119 um2, 3,323 port registers and gates all in the port row); fails on the placement of top-route-4, whose 2,200 port registers stand in the spine |
| IR per instance at 1.25 times the power | `make ir-instances` | stops on top-route-10 with PSM-0069: 1,002 supply pins on each net, in the port row's lowest rows, are cut off from the grid; on top-route-4 it passed per instance (worst u_tile1 VSS 2.708%) with the top's own cells at 3.028% |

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
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-gds` | the top's stages |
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
