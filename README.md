# Lizardfish-AGG

Lizardfish-AGG is the streaming group-by aggregator of a storage-analytics chip, in ASAP7 at
1.0 GHz. Eight copies of one logic-only tile (`agg_tile`) each take one ingress stream of an
8-row block per cycle, sort the block by key in a bitonic network, fold equal keys into runs
and open groups carried across blocks, and emit partial groups (key, 32-bit sum, 16-bit count).
The top level (`agg_top`) retimes the 2,048-bit ingress from the south edge to the tiles and
packs the tile outputs onto two egress streams of four groups a beat. There are no macros.

![the top of top-eco-13 after its final stage](runs/agg_top-final.png)

The design as a whole is not signed off. The tile (`agg_tile`) is signed off: its whole sign-off
run on tile-final-5 gives `SIGNOFF PASS agg_tile` (setup +18.0 ps, hold +1.3 ps, 51.87%
utilization). The top (`agg_top`) has a port row of cell rows along the south edge for its
port registers, clocked from a trunk of its own (record `runs/top-port-row.rst`). Its latest
routed database is top-eco-13 (record `runs/top-eco-13.rst`), the ECO stage run on the routed
database of top-route-12. The ECO of top-route-12 had extracted parasitics before it wrote its
database, and extraction drops the router's patches: that was the source of that run's DRC and
corner-spacing markers, which are gone now. The ECO now works on the route stage's parasitics, repairs slew,
setup and hold with new cells, and routes the whole top again. Its final stage reads setup
-0.9 ps and hold -2.6 ps, with 27 router violations. The picture above is that database.
Its whole sign-off run with `--record` gives `SIGNOFF FAIL agg_top` (summary lines in
`runs/agg_top-eco-13-signoff.txt`, figures in `runs/signoff.csv`): setup -1.0 ps at SS, hold
-2.6 ps at FF, slew over the limit at 145 pins, 27 routing markers and 2 shorts. DRC is clean of
every rule that stock blocks do not break, and the clocks pass. The grid and the VSS drop fail
because that ECO also began the M7 VSS straps higher, which cut the lowest VSS rail off the grid;
that change is out of the ECO again (`50cd4e7`), and the flow without it has not yet been run.
The open items, with their figures and causes, are in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clock at SS, tile | 1.0 GHz, slack >= 0 | setup +18.0 ps, hold +1.3 ps (FF), every mode and corner | sign-off of tile-final-5, `5649271` |
| clock at SS, top | 1.0 GHz, slack >= 0 | sign-off of top-eco-13: setup -1.0 ps at SS (2 endpoints, `egr_ready[1]` into output register heads), hold -2.6 ps at FF (39 endpoints, the output buffer into the output register's spare entry), SS and TT hold pass; its final stage read -0.9 ps and -2.6 ps; sign-off of top-route-12: -10.6 ps and -23.8 ps (open) | top-eco-13 on top-route-12, `d9e1ac3`, record `top-eco-13.rst`; top-route-12, `4c0955c` |
| hold buffers, top | fewer than 4,000 | 9,500 in top-eco-13: 5,647 at the tree stage (top-cts-35), 732 at global route and 3,121 in the ECO, most of them at the tiles' egress into the skids, repaired to 15 ps for flat timing (top-route-12: 6,379) (open) | top-eco-13; classes from top-cts-27, record `top-global-route.rst` |
| port registers from the mean | within 30 ps at every corner | on the extracted wires of top-eco-13 (`make top-clocks` with its SPEF): -49.2 ps to +33.3 ps at SS, 958 of 2,733 beyond 30 ps (retime A early, and output register heads that the ECO clocks later); -25.5 ps to +24.1 ps at FF (none) and -34.1 ps to +27.9 ps at TT (85); sign-off's port-register skew passes (open) | top-eco-13 |
| throughput, tile | 8 rows per cycle | 8.000 | sign-off bench of tile-final-5, `5649271` |
| throughput, top | 64 rows per cycle | 64.000 | top bench workload run, `00dd0ef` |
| latency, tile port to port | at most 18 cycles | 13 | sign-off bench of tile-final-5, `5649271` |
| tile utilization | 52% | 51.87% (`make layout-checks`), 51.5% (sign-off cell area) | tile-final-5, `d646318` |
| channels between tiles | at most 12 um | 11.394 um (`make layout-checks`) | top-eco-13 |
| die | about 2:1, at most 164,000 um2 and at least 1.8:1 | 543.294 x 300.240 um, 163,118 um2, 1.81:1 (port row of 48 rows); top-route-4 was 543.294 x 291.330 um | top-place-15, `eaf19d5` |
| SLVT share | at most 28% | tile 9.04%, top 1.63%, all 7.91% (`make layout-checks`) | tile-final-5, top-eco-13 |
| static IR drop, 1.25 times peak power | at most 3% per rail | `make ir-instances` on top-route-12: 2.541% worst per instance (u_tile1 VSS, top 1.891% and tile 0.649%), the top's own cells 1.992% on VDD and 2.098% on VSS | top-route-12, `4c0955c` |
| static IR drop, sign-off | at most 1.8% | top-eco-13: VDD passes, VSS not computed (VSS cut off at the lowest rail, see above); top-route-12: 1.67% on VDD and 1.76% on VSS at 212 mW | `signoff` on top-eco-13, `d9e1ac3`; top-route-12, `4c0955c` |
| DRC, LVS, routing, tile | clean | 0 beyond stock markers, clean, clean | sign-off of tile-final-5 |
| cells, tile | 26,000 planned, 52,000 ceiling | 38,801 at synthesis, 40,892 routed | tile-final-5 |
| cells, top's own logic | 15,000 planned, 30,000 ceiling | 29,696 at synthesis, 27,760 without its 1,936 buffers, 13,035 flops (with the output register and chain ends); 58,724 in the final stage of top-eco-13, of which 30,308 buffers | top-synth-4, top-eco-13 |
| DRC, LVS, routing, top | clean | top-eco-13: DRC clean of every rule beyond a stock block's (the V1.M2.EN.2, M2.S.6 and M3.S.6 markers of top-route-12 came from the lost patches); 27 routing markers (16 M7 spacings at south-edge pins beside VSS via stacks, 10 M6 shorts where crossings pass the tiles' north edges, 1 M3 spacing), 2 shorts in LVS (open); top-route-12: 56 router violations, 2 shorts, DRC 34,444 V1.M2.EN.2 | sign-off of top-eco-13, `d9e1ac3`; sign-off of top-route-12, `4c0955c` |
| mutants caught | 85% of 30, 70% of 20 in control | tile passes, top passes with 1 survivor | signoff mutants, `133290f` and `00dd0ef` |
| coverage | 90% lines and branches | tile and top pass, also in CI | signoff coverage |

The project's own checks and where they stand (figures from the runs named above):

| Check | Command | Result |
|---|---|---|
| scan shift, tile | `make scan-shift` | 4 chains, 7,440 flops pass on the tile of tile-final-5 |
| scan shift, top | `make scan-shift-top` | 40 chains, 72,555 flops pass on the routed top of top-eco-13 with tile-final-5 |
| four-state, tile and top | `make four-state`, `make four-state-top` | the tile of tile-final-5 passes (control outputs known from cycle 6); the routed top of top-eco-13 passes (from cycle 7) |
| scan_in loads behind its false path | `make scan-paths` | passes on top-eco-13: every scan_in reaches only the SI of its chain's first flop |
| flat timing | `make flat-timing` | fails on top-eco-13 with tile-final-5: setup -0.98 ps at SS (`egr_ready[1]` into an output register head), tile-to-top hold -5.02 ps at SS, -7.48 ps at TT and -9.99 ps at FF (a tile's egress into its skid's head register, which the ECO repaired to 1 ps of margin only); top-to-tile hold passes (+23.41 ps at FF); top-route-12 had -10.57 ps and -36.69 ps |
| SLVT, utilization, channels, pins, layers, spine | `make layout-checks` | 13 of 13 pass on tile-final-5 and the routed top of top-eco-13; widest spine cut 1,373 routed nets over 4,374 tracks (centre) |
| floorplan of the placed top: tiles, channels, aspect, outline goal, pin order, port row | `make top-check` | passes on top-place-30 (163,119 um2, 3,310 port registers all in the 12.96 um port row, 2,692 south pins in byte-lane order); fails on the placement of top-route-4, whose 2,200 port registers stand in the spine |
| IR per instance at 1.25 times the power | `make ir-instances` | fails on top-eco-13: the analysis stops with PSM-0069 (VSS not connected), because that ECO took the M7 pads of the via stacks that join the lowest VSS rail to the grid (change taken out in `50cd4e7`); passes on top-route-12: worst u_tile1 VSS 2.541% (top 1.891%, tile 0.649%), the top's own cells 1.992% (VDD) and 2.098% (VSS), at 1.25 times the workload's power (excerpt `runs/agg_top-route-12-ir.txt`) |
| hand-off views of both levels | `make handoff` | passes on top-eco-13 with tile-final-5: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and each mode's SDC; the top's clock pin reaches its registers in 414.7 ps to 821.8 ps at SS and 272.0 ps to 504.7 ps at FF |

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
