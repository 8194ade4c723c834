Top: where the detailed route stalls
====================================

The detailed route of top-grt-18 (top-route-5) converged slowly: 68,576, 26,529 and 24,038
violations after its first three rounds. This record reads where those violations lie, what
lies there, and the runs that followed. Runs are on the sources of commit ``9b45ce2`` unless
the text names a trial script.

Where the violations lie
------------------------

top-route-6 routes the same database (grt.odb of top-grt-18) for two rounds on 10 threads and
writes the router's violation report; its counts equal those of top-route-5 (68,576 and 26,529),
so the router repeats at a fixed thread count. The violations after round 2, by height in the
die (the south row of tiles ends at y = 117.45 um, the spine runs to y = 191.9 um, where the
north row begins):

=========================================== ==================
Band (y, um)                                Violations
=========================================== ==================
117.0 to 119.5: tile edge and first rows    2,631
119.5 to 123.5: the spine's lowest rows     9,501
123.5 to 130.0                              4,990
130.0 to 142.0                              7,604
180.0 to 192.0: under the north row         359
elsewhere (port row 526 + 143)              1,444
=========================================== ==================

Most lie in the spine's lowest 25 um, and almost none at its north edge, although both edges
face the same tile pins (544 on M5 per tile). Read there:

- The global route's guides fill M2 and M4 most along that band. Summed guide length per
  1.08 um of height, divided by the die width (from grt.guide of top-grt-18): M2 24.2 and
  M4 21.4 at y = 118.8 um, against 9 to 15 and 7 to 10 under the north row and 4 to 9 in the
  middle of the spine.
- The nets there are the ingress data on their way from retime A in the port row to each
  tile's retime register (``u_retime_tile``), which come down from M7 at the spine's south
  edge and run along it to their tile, with the repeaters of those runs (``wire*`` and
  ``place*`` buffers at y = 118 to 122 um, nets up to 160 um long), and the tile skids.
- The cells there were dense: in 20 x 6.48 um bins up to 85% at y = 123 to 136 um. One
  bin of 40 x 7 um held 437 hold buffers (HB4xp67) and 306 skid flops.
- Many violations in one 10 um window (x = 200 to 210 um) are spacing to the supply via
  stacks under the M7 straps (every 5.12 um, one stack at each rail from M2 to M7).

Trials
------

====================== ===================================================== ====================================
Run                    Change                                                Result
====================== ===================================================== ====================================
top-place-22           global placement at density 0.45 (0.6 before)         setup -4.2 ps, hold +21.8 ps; spine
                                                                             15.6% used
top-cts-30             tree of top-place-22                                  setup -38.6 ps, hold +1.1 ps, 6,148
                                                                             hold buffers; densest bin 60%
top-grt-20             global route of top-cts-30                            0 overflow in 12 min 55 s, then
                                                                             GRT-0229 in repair_timing
top-grt-21 (stopped)   as top-grt-20, and M2 to M4 adjusted to 0.5 over the  1,448 overflowing edges after 30
                       spine's lowest 10 um                                  rounds (46 min 41 s), setup -456.1 ps
top-grt-22             top-grt-20 taken up from its global route, with the   4 overflowing edges, setup -33.4 ps
                       global route closed between repair_design and         (``egr_ready``), hold -9.2 ps, 576
                       repair_timing                                         hold buffers
====================== ===================================================== ====================================

The lower density took the densest bins from 85% to 60% after the tree at the same hold-buffer
count. The band's own adjustment does not fit: its horizontal demand has nowhere else to go,
and the router routed it over the south row's tiles, where M2 to M6 have no capacity (overflow
at y = 80 to 120 um, capacity 0, usage 1), and on M6 (1,071 of the 1,448). It was stopped.

GRT-0229
--------

top-grt-20 stopped in its first repair_timing move::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (458, 13) usage=65535 limit=3400

The usage had fallen below zero. repair_design and repair_timing ran inside one incremental
route, and repair_timing's first move took out a net that repair_design had added and the router
had not yet routed. ``scripts/top_grt.tcl`` now closes the incremental route after
repair_design, so that each of its nets is routed, and opens another for repair_timing;
top-grt-22, taken up from top-grt-20's global route in that order, ran through.

Detailed route taken up again
-----------------------------

top-route-7 takes the routed database of top-route-6 (26,529 violations after two rounds) and
runs the detailed router on it again, 13 threads, with no cap on its rounds
(``detailed_route`` on a routed database, trial script). The router starts its schedule anew:
its first round reroutes from the wires it finds, its second and third changed nothing, and its
search and repair begins with the fourth:

======= =============== ===========
Round   Violations      Time
======= =============== ===========
1       26,165          15 min 31 s
2       26,165          14 min 31 s
3       26,165          7 min 6 s
4       14,544          21 min 40 s
5       12,134          18 min 41 s
6       11,172          18 min 56 s
7       9,635           18 min 11 s
8       8,530           15 min 22 s
======= =============== ===========

After round 6, 7,341 of the 11,172 lay between y = 116.6 and 123.1 um and 2,968 between 123.1
and 129.6 um, most of them at y = 119 to 123 um (rows 6 to 20 of the spine): shorts on M2 (1,771),
M3 (1,185) and M4 (1,017) and end-of-line keep-outs on M4 (1,628) and M2 (1,077). The rounds
take off 8 to 17% each, so the band would need many more; the run was stopped to free the
machine for the next trial.

A routing band over the south row
---------------------------------

The ingress runs along the spine's south edge because that is where it comes down from M7, and
there it shares M2 to M4 with the pins of the lowest rows, their rails and the supply via stacks
from M2 to M7 under every strap. ``scripts/top_floorplan.tcl`` now leaves the 16 rows above the
south row (4.32 um) without rows, so that band holds no cells, rails or stacks; the port-edge
registers (retime B) and the lifted repair buffers go to the spine's lowest row above it.
top-place-23, top-cts-31 and top-grt-23 build that floorplan from the netlist of top-grt-18; the
first column is the chain top-place-21, top-cts-28 and top-grt-18:

=============================== =============== =============== ======
Stage                           top-grt-18      top-grt-23      Unit
=============================== =============== =============== ======
placement setup, hold           -0.7, +17.7     -2.4, +13.0     ps
tree setup, hold                -37.7, -1.5     -18.2, +0.7     ps
hold buffers, tree stage        5,949           6,084
extra global-route rounds       8 (5 min 15 s)  9 (5 min 1 s)
overflow                        0               0
setup at the end                -19.6           -72.2           ps
hold at the end                 -0.7            +0.9            ps
hold buffers, global route      686             1,538
=============================== =============== =============== ======

The global route took as long. Its guides fill M2 and M4 along the south
edge about as much (M2 16.5 to 18.4 and M4 13.2 to 15.6 at y = 118.8 to 124.2 um on the global
route before repair, against 14.4 to 19.5 and 13.0 to 16.8 on top-grt-18), but the lowest 4.3 um
of it now lie in the empty band. Setup at the end is worse: -72.2 ps from a column skid
(``gen_column[3].u_column_skid.head_stored[264]``) into the output buffer's entries, which the
repair at this stage did not reach; the global route's balance put 500 delay buffers in
(192 in top-grt-18).

top-route-8 routes top-grt-23 for two rounds on 14 threads, as top-route-6 did top-grt-18:

======= ============== ============== ==============
Round   top-route-6    top-route-8    top-route-8 time
======= ============== ============== ==============
1       68,576         33,461         15 min 2 s
2       26,529         8,313          18 min 41 s
======= ============== ============== ==============

After two rounds top-route-8 stands where top-route-7 stood after ten. Its violations by height:
289 at y = 116.6 to 123.1 um (7,341 after round 6 of top-route-7 without the band), 566 at 123.1 to
129.6 um, 1,209 at 129.6 to 136.1 um, 3,449 at 136.1 to 142.6 um, 1,728 at 142.6 to 149.0 um and
191 under the north row. The stall has moved up to the spine's densest cells (the skids and their
hold buffers, placed at density 0.6 in this run; top-place-22 took the densest bins from 85% to
60% at density 0.45). The band is kept; the next runs join it with the lower density, and need the
setup of top-grt-23 (-72.2 ps) repaired before a full detailed route.

The full route of the band
--------------------------

top-route-9 routes top-grt-23 on 10 threads with no cap on its rounds. Its first two rounds
repeat top-route-8 exactly; then the band's route converges within the guides' own rounds:

======= =============== =========== ===========
Round   Violations      Time        Memory
======= =============== =========== ===========
1       33,461          20 min 34 s 21.1 GB
2       8,313           26 min 24 s 22.9 GB
3       6,888           14 min 59 s
4       768             10 min 8 s
5       265             4 min 59 s
6       163             2 min 51 s
7       88              2 min 14 s
8       68              2 min 9 s
9       68              2 min 2 s
10      killed          -           44.6 GB
======= =============== =========== ===========

The tenth round is the router's first on stubborn tiles. Its memory rose from 21 GB to 44.6 GB
within half the round, and the kernel killed the run for want of memory, before it had written
any database::

  Out of memory: Killed process 30667 (openroad.bin) total-vm:49889832kB, anon-rss:48948364kB

The 68 violations after round 9 were 30 shorts, 29 metal spacings and 9 others: 22 of them in one
20 x 6.5 um bin at x = 260 to 280 um, y = 136 to 142 um (``gen_column[1].u_column_pack.in_record``
nets, the column merge of tiles 1 and 5), 18 along the south edge under the egress pins and the
rest scattered.

top-route-10 routes top-grt-23 again on 14 threads with ``TOP_ROUTE_ITERATIONS`` at 9
(``flow/agg_top/rules.mk``). Its rounds repeat those of top-route-9 in count, and it too turned
to stubborn tiles once the count stood at 68 for two rounds, whatever the cap. That round needed
47.7 GB on 14 threads, more than the machine's 47 GB, and ran through only because 40 GB of swap
space had been added to the machine while it ran. It ended with 14 violations after ten rounds
and 1 h 19 min:

======= =============== ===========
Round   Violations      Time
======= =============== ===========
1       33,461          15 min 38 s
2       8,313           19 min 57 s
3       6,888           10 min 25 s
4       768             7 min 7 s
5       265             3 min 51 s
6       163             2 min 43 s
7       88              2 min 8 s
8       68              2 min 5 s
9       68              2 min 12 s
10      14              12 min 59 s
======= =============== ===========

The 14 are 11 shorts and 3 spacings on M3, each between a signal wire and the supply: most of them
at x = 207 and 243 um, y = 129 to 146 um, where the supply via stacks under the M7 straps land
on M3 among the column packs' logic, and one at the south edge. Whether the stubborn round fits
in memory at fewer threads (the flow's default is 8) was not tried.

Trials on the band: density, lift order, padding
------------------------------------------------

Three changes were tried on the netlist and floorplan of top-grt-23, each with the trial scripts
of a working tree on ``ff55020`` (not in the flow):

- top-place-24, top-cts-32 and top-grt-25: global placement at density 0.45, and the port row's
  repair buffers lifted into the spine after repair_design, before repair_timing reads the wires
  (they were lifted after it). top-grt-24, the first global route of top-cts-32, stopped with
  GRT-0229 in repair_timing's first move, a buffer removal, after the lifted buffers had been
  routed again in the closed route of repair_design; top-grt-25 takes it up from its global
  route with ``-skip_buffer_removal``.
- top-place-25, top-cts-33 and top-grt-26: as above, and every cell padded by one site on each
  side in global placement and in every legalisation (``set_placement_padding -global``), so
  that no two cells abut where the column packs' logic stood densest.

=============================== ============ ============ ============ ======
Stage                           top-grt-23   top-grt-25   top-grt-26   Unit
=============================== ============ ============ ============ ======
placement setup, hold           -2.4, +13.0  -3.2, +14.2  -3.4, +17.2  ps
tree setup, hold                -18.2, +0.7  -34.4, -2.4  -13.3, -0.6  ps
hold buffers, tree stage        6,084        6,312        6,515
overflow                        0            0            0
setup after repair_timing       -27.9        -30.9        -31.1        ps
setup at the end                -72.2        -30.9        -31.1        ps
hold at the end                 +0.9         -17.8        -5.2         ps
hold buffers, global route      1,538        942          557
cells                           55,167       54,150       54,052
=============================== ============ ============ ============ ======

Lifting the buffers before repair_timing keeps what it repaired: the gather into the output
buffer's entries no longer misses, and the worst path is ``egr_ready`` into the output register's
head (-31.1 ps in top-grt-26). Neither trial has been routed yet, and neither met the gate of
20 ps, so the route of this session was made on top-grt-23.
