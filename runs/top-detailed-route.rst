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
