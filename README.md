# Lizardfish-AGG

Lizardfish-AGG is the streaming group-by aggregator of a storage-analytics chip, in ASAP7 at
1.0 GHz. Eight copies of one logic-only tile (`agg_tile`) each take one ingress stream of an
8-row block per cycle, sort the block by key in a bitonic network, fold equal keys into runs
and open groups carried across blocks, and emit partial groups (key, 32-bit sum, 16-bit count).
The top level (`agg_top`) retimes the 2,048-bit ingress from the south edge to the tiles and
packs the tile outputs onto two egress streams of four groups a beat. There are no macros.

![top after its second detailed route](runs/agg_top-final.png)

The design as a whole is not signed off. The tile (`agg_tile`) is signed off: its whole sign-off
run on tile-final-5 gives `SIGNOFF PASS agg_tile` (setup +18.0 ps, hold +1.3 ps, 51.87%
utilization). The top (`agg_top`) was taken to GDS twice with its port registers in the spine
(runs top-route-3 and top-route-4, records `runs/top-first-pass.rst` and
`runs/top-clock-branches.rst`); the picture above and the top's routed figures below are those of
top-route-4. Its slack report (setup -122.2 ps from the output buffer's select to `egr_data[38]`,
-84.3 ps from `egr_ready`) led to an RTL change after freeze at `92b114e`: an output register at
the egress pins and a register at the end of every scan chain beside the west pins. The top now
has a port row of 48 cell rows under the south row for its port registers, and the port row's
clock comes on a trunk of buffers of its own (record `runs/top-port-row.rst`). Its global route
now ends with no overflow (top-grt-17 on top-cts-27, record `runs/top-global-route.rst`): the
router no longer gives up double spacing net by net in the port row, the channels between the
tiles keep every layer, repair buffers between the port row and the spine stand in the spine,
and the output heads' wide select and reset nets are built as trees. The output head loads
through a select instead of a clock gate and takes `egr_ready` straight from its pin (RTL changes
`58441cc` and `13d1276`, named to the tree-stage and global-route slack reports). At global route
(top-grt-18) setup is -19.6 ps at SS and hold -0.7 ps at FF with no overflow. Its detailed route
converges slowly: 68,576 violations after the first round, 26,529 after the second, and, taken up
again from there, 8,530 after eight more (top-route-5 to top-route-7), most of them in the spine's
lowest 10 um, where the ingress runs along the south edge among the rows' pins, rails and supply
via stacks (record `runs/top-detailed-route.rst`). The 16 rows above the south row are now left
empty as a routing band: on that floorplan (top-grt-23) the router's first round left 33,461
violations, 8,313 after the second (26,529 before), most of them now higher in the spine, where its cells are densest, but setup at global route fell to -72.2 ps. The top has no routed database of
this design yet. The open items, with their figures, are in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clock at SS, tile | 1.0 GHz, slack >= 0 | setup +18.0 ps, hold +1.3 ps (FF), every mode and corner | sign-off of tile-final-5, `5649271` |
| clock at SS, top | 1.0 GHz, slack >= 0 | global route of top-grt-18 (0 overflow): setup -19.6 ps, hold -0.7 ps at FF; its detailed route has not converged (8,530 violations after ten rounds, top-route-7); with the routing band (top-grt-23): setup -72.2 ps, hold +0.9 ps; before the port row, sign-off slack of top-route-4: setup -122.2 ps, hold -37.4 ps at FF (open) | top-grt-18 (sources of `13d1276`), top-grt-23 (band), records `top-global-route.rst`, `top-detailed-route.rst` |
| hold buffers, top | fewer than 4,000 | 6,635: 5,949 at the tree stage and 686 at global route (7,622 with the routing band, top-grt-23); at the tree stage of top-cts-27 the ingress into retime A (2,048 endpoints, -41.9 ps at FF before repair, about two a bit) and the tile egress into the skids (about 1,870) (open) | top-grt-18, `13d1276`; classes from top-cts-27, record `top-global-route.rst` |
| port registers from the mean | within 30 ps at every corner | on global-route wires (`make top-clocks`): -37.1 ps to +36.0 ps at SS, 113 of 2,733 beyond 30 ps; -25.6 ps to +31.5 ps at FF and -26.0 ps to +31.0 ps at TT, 1 beyond each (open) | top-grt-17 |
| throughput, tile | 8 rows per cycle | 8.000 | sign-off bench of tile-final-5, `5649271` |
| throughput, top | 64 rows per cycle | 64.000 | top bench workload run, `00dd0ef` |
| latency, tile port to port | at most 18 cycles | 13 | sign-off bench of tile-final-5, `5649271` |
| tile utilization | 52% | 51.87% (`make layout-checks`), 51.5% (sign-off cell area) | tile-final-5, `d646318` |
| channels between tiles | at most 12 um | 11.394 um (`make layout-checks`) | top-route-4 |
| die | about 2:1, at most 164,000 um2 and at least 1.8:1 | 543.294 x 300.240 um, 163,118 um2, 1.81:1 (port row of 48 rows); top-route-4 was 543.294 x 291.330 um | top-place-15, `eaf19d5` |
| SLVT share | at most 28% | tile 9.04%, top 1.31%, all 7.90% (`make layout-checks`) | tile-final-5, top-route-4 |
| static IR drop, 1.25 times peak power | at most 3% per rail | per tile instance 2.708% worst (u_tile1 VSS, top 2.058% and tile 0.649%, `make ir-instances`); the top's own cells 3.028% on VDD (open) | tile-final-5, top-route-4 |
| static IR drop, sign-off | at most 1.8% | 1.67% VDD, 1.73% VSS at 199 mW, fed at the bump array | `signoff ... --only ir` on top-route-4 |
| DRC, LVS, routing, tile | clean | 0 beyond stock markers, clean, clean | sign-off of tile-final-5 |
| cells, tile | 26,000 planned, 52,000 ceiling | 38,801 at synthesis, 40,892 routed | tile-final-5 |
| cells, top's own logic | 15,000 planned, 30,000 ceiling | 29,696 at synthesis, 27,760 without its 1,936 buffers, 13,035 flops (with the output register and chain ends); 50,672 after the tree and 4,820 hold buffers (top-cts-22); top-route-4 had 56,315 | top-synth-4, top-cts-22 |
| DRC, LVS, routing, top | clean | no routed database of the port row top: 8,530 router violations after ten rounds on top-grt-18 (top-route-7, stopped); 33,461 after the first round with the routing band (top-route-8); before the port row, 943 shorts at sign-off (open) | top-route-4, top-route-7, top-route-8 |
| mutants caught | 85% of 30, 70% of 20 in control | tile passes, top passes with 1 survivor | signoff mutants, `133290f` and `00dd0ef` |
| coverage | 90% lines and branches | tile and top pass, also in CI | signoff coverage |

The project's own checks and where they stand (figures from the runs named above):

| Check | Command | Result |
|---|---|---|
| scan shift, tile | `make scan-shift` | 4 chains, 7,440 flops pass on the tile of tile-final-5 |
| scan shift, top | `make scan-shift-top` | 40 chains, 71,421 flops pass on the routed top of top-route-4 with tile-final-5 |
| four-state, tile and top | `make four-state`, `make four-state-top` | the tile of tile-final-5 passes (control outputs known from cycle 6); the routed top of top-route-4 passes (from cycle 7) |
| scan_in loads behind its false path | `make scan-paths` | 40 top and 4 tile ports pass on the routed top of top-route-4 |
| flat timing | `make flat-timing` | fails on top-route-4 with tile-final-5: setup -122.23 ps at SS, hold -37.36 ps at FF, top-to-tile hold -3.69 ps and tile-to-top hold -6.00 ps at FF, 40 unconstrained endpoints in func and capture |
| SLVT, utilization, channels, pins, layers, spine | `make layout-checks` | 13 of 13 pass on tile-final-5 and the routed top of top-route-4; widest spine cut 1,506 routed nets over 4,340 tracks (columns 2 to 3), 1,472 at the centre |
| floorplan of the placed top: tiles, channels, aspect, outline goal, pin order, port row | `make top-check` | passes on top-place-16 (163,119 um2, 3,323 port registers and gates all in the port row); fails on the placement of top-route-4, whose 2,200 port registers stand in the spine |
| IR per instance at 1.25 times the power | `make ir-instances` | passes on top-route-4, worst u_tile1 VSS 2.708%; the top's own cells reach 3.028% |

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
