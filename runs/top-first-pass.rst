Top: first pass to GDS and sign-off
===================================

The top was taken from the clock-tree database of run top-cts-10 (sources of commit ``b9deb3d``,
the same as today's for every stage before global routing, views of tile-final-3) through global
routing and into detailed routing. Its timing is not closed; this record gives the causes found on
the way.

Global route
------------

Run top-grt-7 routed the clock-tree database globally with the stage's settings of top-grt-6:
68 overflowing gcells (M4 5, M6 63) after 30 congestion rounds and 31 minutes, and 380 pin nets
below M7 over the south row. On its wires the design read -236.8 ps setup and -92.7 ps hold
before repair. Slew and setup repair took the setup to -116.6 ps (``egr_ready[0]`` into
``gen_stream[0].u_output_buffer.group_shown[62]``, as in top-grt-6). The hold repair then found
5,511 endpoints short and did not reach its tenth buffer in 35 minutes: with parasitics from the
global route, ``repair_timing -hold`` routes the changed nets again before each next buffer. The
run was stopped there.

Clock arrivals on global-route wires
------------------------------------

The clock tree of top-cts-10 was built and balanced on placement estimates, with clock wires taken on
M5. On the global-route wires of top-grt-7 its arrivals spread more than twice as far:

================================ ================= ================= ====================
Figure at SS                     top-cts-10        top-grt-7         top-grt-8 (trial)
                                 (placement)       (global route)    clock on M5 to M7
================================ ================= ================= ====================
mean register arrival            714.0 ps          782.4 ps          742.5 ps
skew, top registers              77.2 ps           178.0 ps          177.4 ps
port registers beyond 30 ps      91                1,404             1,170
latest port register             +36.0 ps          +112.4 ps         +110.1 ps
tile registers from the mean     +16.3 to +40.5    -9.1 to +34.3     -8.9 to +17.3
overflowing gcells               -                 68                107
================================ ================= ================= ====================

The latest registers are the retime A banks of tile 1, behind a chain of twelve delay buffers
that the tree builder put in the spine between x = 301 and 439 um. From the tree's second level to the leaf
buffer that chain takes 507 ps on global-route wires where the estimate gave 381 ps: the router took its nets up to 17 um away
from their span through the crowded spine rows (the net from ``delaybuf_70_clk`` to
``delaybuf_71_clk``, 13 um apart, runs on M4 at y = 145 um, 17 um north of both pins). Moving the
clock's horizontal wires from M4 to M6 (trial top-grt-8) left the spread as it was, so the layers
are not the cause; the detours through the spine are. The 5,511 hold misses of top-grt-7
(-92.7 ps) follow from it: 1,333 from the ingress pins into retime A and 1,809 from the tiles'
egress ports into the tile skids, whose clocks arrive late.

Hold in bulk
------------

``scripts/top_hold.tcl`` reads every endpoint within 5 ps of hold on the global-route wires,
gives each the chain of BUFx2 that its slack asks for (9 ps a buffer at FF) at its data pin, cut
short where the setup slack would fall below 20 ps (25 ps a buffer at SS), inserts them on
placement estimates and routes the new nets together. Run top-grt-9 applied the repaired stage
to the saved global route of top-grt-7 (``grt_global.odb``, the same sources):

================================ ==================== ====================
Figure                           before hold repair   top-grt-9
================================ ==================== ====================
endpoints within 5 ps of hold    5,508                -
buffers added                    -                    15,119 (181 chains cut short)
cells of the top's own logic     51,315               66,434 (25,021 without buffers)
setup, SS                        -116.6 ps            -241.0 ps
hold, FF                         -92.7 ps             -57.8 ps
setup TNS                        -                    -3,649.6 ps
utilization of the spine rows    -                    24.3%
================================ ==================== ====================

The chains took hold from -92.7 to -57.8 ps (``gen_column[2].u_column_skid.head_stored[29]`` to
``gen_stream[1].u_output_buffer.entry_stored[499]``), but setup fell to -241.0 ps on the ingress
ports. Legalising 15,119 buffers moved cells by up to 20.8 um, and the incremental route took the
moved nets around the spine's south edge, where the ingress pin nets come up on M7 to their first
register and the new chains sit. The net of ``ing_data[640]``, a straight 111 um on M7 in the
global route of top-grt-7, ran 150 um west on M2 and M3 after it (72 fF, 375 ps at SS). Bulk hold
buffers treat the symptom of the clock spread above; the next build balances the tree on the
global-route wires instead.

Detailed route, final stage and GDS
-----------------------------------

Run top-route-3 routed the global route of top-grt-9 in detail with the router's rounds capped
(``TOP_ROUTE_ITERATIONS=1``, so that the router runs rounds 0 and 1), so that a first GDS and
sign-off run could follow. Round 0 took 60 minutes on 7 threads (peak 20.4 GB) and ended with
123,901 violations; round 1 took 72 minutes and left 67,058 (10,000 or more each of shorts and
end-of-line keep-outs, 6,989 spacing, 5,719 end-of-line spacing, 4,275 cut spacing). A run with 12
rounds was stopped in its round 0 for time.

The final stage (plain fillers, extraction, each corner with its own SPEF) took the routed top from
tile-final-5's views on, whose abstract LEF is identical to that of tile-final-3. It reads setup
-334.0 ps and hold -60.1 ps, setup TNS -19,980.1 ps, with 66,434 cells of the top's own logic
(25,021 without buffers, 11,901 flops, 126 clock gates, 1.0% SLVT) and 24.3% of the spine rows
filled (9,709 um2 of cells and about 100 um2 of taps in 40,339.6 um2; the 72% that the stage's
design-area report gives counts the tiles in the whole core, and was given here for the spine
rows before). The GDS merges the tile-final-5 GDS (``runs/agg_top-final.png``).

Sign-off
--------

``signoff run signoff/agg_top.toml -j 7`` (the whole run) was started on this layout, and a run
of its layout checks alone (``--only slack,clocks,electrical,parasitics,corners,routing,
placement,structure,size,grid,design``, its own ``--out``) beside it. Their failures so far, the
closure work of the top:

================ ===========================================================================
Check            Failure
================ ===========================================================================
slack            setup -350.1 ps at SS (``ing_data[640]`` into retime A, 666 of 26,064
                 endpoints), -88.6 ps on ``u_tile3/scan_out[1]`` to ``scan_out[13]``; hold
                 -60.1 ps (``gen_column[2].u_column_skid`` into ``gen_stream[1]``'s output
                 buffer, 432 endpoints at FF)
electrical       slew over 320 ps at 2,333 pins at SS (worst 1.204 ns at ``hold28959/A``, on the
                 detoured ingress nets), capacitance at 4 pins (``ing_row_valid[48]`` 98.4 fF)
lvs              1,155 shorts, from the 67,058 routing violations left by two router rounds
structure        ``egr_tile[1]``, ``[4]``, ``[7]``, ``[10]`` are constant: bit 1 of each slot's
                 tile number is fixed by the stream (tiles 0, 1, 4, 5 and 2, 3, 6, 7); an
                 ``[[allow]]`` entry with that reason is still to be written
gatesim          every run of the synthesized top fails on the tile egress assertion
                 ``queue_bounded`` (``u_tile0.u_egress``), with the tiles as RTL; the RTL bench
                 passes, so the gate-level difference is still to be found
crossings        32 ``scan_in`` ports to ``u_tile*.scan_in`` in func and capture have no
                 ``[[crossing]]`` entry; they carry data only in shift mode (``make scan-paths``)
clocks           port-register skew 128.9 ps at SS against 50 ps (945 of 3,374 port registers),
                 clock-pin slew 150.1 ps at TT against 60 ps (123 pins)
drc              21 of 24 rule items, from the router's open violations (2,988 M4.S.2, 504
                 M4.AUX.3, 444 M4.S.1 among them)
ir               static drop 7.72% on VDD and 7.49% on VSS against 1.8%, with the supplies fed at
                 the top's M8 pin shapes
================ ===========================================================================

Passing: lock, size, design, placement, grid, parasitics, corners, macros, coverage, bench, equiv,
rtl, mutants, power, exceptions, constrained and sdc. The whole run ended after 80 minutes with
``SIGNOFF FAIL agg_top``: 18 passed, and failed gatesim, structure, crossings, routing (38 of 42
rule items), ir, drc, lvs, slack, clocks, electrical, levels (the tile GDS was judged from another
build folder) and record. Its summary lines are in ``agg_top-first-pass-signoff.txt``.

The project's own checks on this layout: ``make layout-checks`` 13 of 13 pass (widest spine cut
1,522 routed nets over 4,340 tracks), ``make scan-shift-top`` (40 chains, 71,421 flops),
``make four-state-top`` (control outputs known from cycle 7) and ``make scan-paths`` pass, and
``make ir-instances`` passes with u_tile1 VSS worst at 2.723% (top 2.074%, tile 0.649% at 1.25
times the workload's power), while the top's own cells reach 3.405% on VDD. ``make flat-timing``
fails: setup -350.08 ps at SS and hold -60.14 ps as at sign-off, and on the paths across the tile
edge hold -22.37 ps at FF (``u_tile3`` ``egr_data[243]`` into its tile skid); 40 endpoints are unconstrained in func and capture.
