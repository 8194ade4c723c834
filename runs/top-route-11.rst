Top: the port row's trunk, the row's crossings and the ECO's route
==================================================================

top-route-11 routes the floorplan of ``b699f7b``, which leaves the two rows at the die's south
edge out, with the changes below, each taken from a reading of the extracted wires of
top-route-10. The synthesized netlist is that of top-route-10 (sources of ``ff55020``). The
stages are top-place-27, top-cts-34, top-grt-27 and top-route-11, with tile-final-5 in each tile.

Causes and fixes
----------------

The port row came late. Read on the same routed database, first on placement estimates and then
with the ECO's extraction (SS), the port registers' clock arrivals moved by +39.5 ps on average
(+28.4 to +53.7 ps) while the spine's moved by -2.6 ps. Almost all of the difference lies on one
net, the trunk's leg from the foot of the spine down the west margin to the port row:

==================================== ============ ============ ==========
Clock arrival at SS                  Estimated    Extracted    Difference
==================================== ============ ============ ==========
root buffer of the port row's branch 51.2 ps      49.2 ps      -2.0 ps
trunk buffer 1, foot of the spine    74.2 ps      70.1 ps      -4.1 ps
trunk buffer 2, in the port row      121.1 ps     143.8 ps     +22.7 ps
trunk buffer 7, middle of the row    278.0 ps     312.2 ps     +34.1 ps
root of the row's tree               301.4 ps     337.0 ps     +35.6 ps
port registers, mean                 687.2 ps     726.8 ps     +39.5 ps
==================================== ============ ============ ==========

The leg crosses the south row, where no cell row lets a buffer break it. Between trunk buffers 1
and 2 it takes 46.9 ps on the estimates and 73.7 ps extracted. Its extracted resistance
(2,335 ohm) matches the estimate, and its capacitance is 30.4 fF against 19.9 fF on the M5
values of the estimate. The leg was routed at single spacing, because the global-route stage
takes the double spacing off every clock net with a load in the port row. The trunk now has a
rule of its own, double width and double
spacing on M4 to M7, which the stage keeps. The global-route estimate reads the rule: on the
global route of top-grt-23 the leg reads 50.4 ps at single width and 41.0 ps with the rule.

The slew misses came from the crossings of the south row. 5,770 nets cross the row in
top-route-10. The router took 2,055 of them up on M7 over the tiles, 2,036 on M5 and 1,679 on M3,
the M3 ones in the three channels and the two margins. A crossing has about 120 um to go without
a row for a buffer, and on M3 that is 4.4 kOhm: the worst pins of sign-off, ``wire35619/A`` at
721 ps and ``_28554_/A1`` at 568 ps, are both at the end of such a net (135 um and 145 um of M3).
The global route now has no capacity on M2 to M4 in the row's channels and margins, as it had
none on M2 to M6 over the tiles, so the crossings take M5 in the channels or M7 over the tiles.

The clock-pin slew of 97.5 ps at TT was at the leaf buffer that the domain balance gives the
ungated registers of a gate's net: one buffer served all of them, 11 registers over 150 um. The
balance now gives them one leaf buffer for each 40 um square that they touch (136 leaf buffers
in top-cts-34).

Besides these, the trial settings of top-grt-26 (record ``top-detailed-route.rst``) are taken
into the flow: placement density 0.45 with one free site beside every cell, the port row's repair
buffers lifted before repair_timing, and no buffer removal in repair_timing. The chain ends of
the top's own chains take the last flop on D as well as on SI (``33b57e6``).

Stages
------

================ ============ ============ ============ ============== =============
Run              Setup (ps)   Hold (ps)    TNS (ps)     Hold buffers   Cells
================ ============ ============ ============ ============== =============
top-place-27     -4.1         +13.5        -64.8        -              41,828
top-cts-34       -6.0         +4.0         -22.8        5,600          51,526
top-grt-27       -28.2        +3.8         -1,747.1     589            53,274
================ ============ ============ ============ ============== =============

The global route of top-grt-27 took 46 min 49 s, its 30 rounds against overflow all used, and
ended with 7 gcells of overflow on M6 (the earlier floorplan's took about 10 minutes to none).
Read before any repair, it gave setup -142.1 ps and hold -43.2 ps. The first incremental route
after it, in the domain balance, then worked for 20 minutes in the router's rounds against the
same overflow (stack trace in ``FastRouteCore::getOverflow2Dmaze`` under ``endIncremental``) and
was stopped. Every incremental route now ends after two such rounds, and the stage was taken up
again from the saved global route: 343 delay buffers in the balance on global-route wires, 789
buffers from repair_design, and no pin net below M7 over the south row.

The clock arrivals on the global-route wires of top-grt-27 (``make top-clocks``):

========= ================= =================================== ===================
Corner    Mean              Port registers from the mean        Beyond 30 ps
========= ================= =================================== ===================
SS        691.4 ps          -43.2 to +26.9 ps                   928 of 2,733
FF        439.6 ps          -37.6 to +25.1 ps                   98 of 2,733
========= ================= =================================== ===================

The earliest are retime A's registers, which the balance puts about 20 ps before the mean on
purpose (Specification, Clock).

Route
-----

top-route-11 routed the global route of top-grt-27 on 14 threads with ``TOP_ROUTE_ITERATIONS`` at 9,
in 1 h 33 min, with a peak of 23.9 GB (no round on stubborn tiles this time). It ends with 340
violations, against 14 in top-route-10:

============ ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Round        0        1        2        3        4        5        6        7        8        9
============ ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
top-route-10 33,461   8,313    6,888    768      265      163      88       68       68       14
top-route-11 43,118   11,240   9,261    2,568    1,518    1,117    806      625      538      340
============ ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

Of the 340, 161 are shorts (74 of the 340 involve ``VDD`` or ``VSS``), 89 end-of-line keep-outs, 43
spacings and 22 cut spacings, on M2 to M4 for the most part. 307 lie between y = 120 and 130 um, the
spine's lowest rows just above the south row, 176 of them at x = 320 to 360 um and 73 at 160 to
200 um. That is where the crossings of the row come down from M7 and M5 to the spine's lower layers,
past the supply via stacks. With M3 taken out of the channels, more of them come down there.

Final stage without an ECO
--------------------------

The final stage ran on the routed database as it stands (folder of its own, the route copied in as
the ECO's output). On its extracted wires, with both corners loaded:

=========================== ================= =================
Figure                      top-route-10      top-route-11
=========================== ================= =================
setup                       -85.8 ps          -22.5 ps
hold                        -72.2 ps          -35.8 ps
TNS                         -2,074.0 ps       -95.0 ps
cells                       55,167            53,274
top's own area              10,190.7 um2      9,864.2 um2
=========================== ================= =================

Sign-off
--------

``signoff run signoff/agg_top.toml -j 8 --record`` on the final database without an ECO gives
``SIGNOFF FAIL agg_top``: 20 checks pass, grid and crossings fail only on their pending rows, under
which nothing fails any more (the rows are removed), drc fails, and routing, ir, lvs, slack, clocks
and electrical are open (summary lines in ``agg_top-route-11-signoff.txt``, figures in
``signoff.csv``):

================================== ============================== ==============================
Check                              top-route-10                   top-route-11
================================== ============================== ==============================
slack, setup at SS                 -85.8 ps, 119 endpoints        -22.5 ps, 10 endpoints
slack, hold at FF                  -64.5 ps, 2,572 endpoints      -33.3 ps, 1,066 endpoints
clocks, port-register skew (SS)    84.5 ps, 532 over              57.7 ps, 3 over
clocks, clock-pin slew (TT)        97.5 ps, 8 pins over           within 60 ps
electrical, slew over 320 ps (SS)  2,691 pins, worst 721 ps       1,817 pins, worst 523 ps
grid                               1,002 pins a net cut off       each net in one piece
crossings                          8 unlisted                     none unlisted
ir                                 not computed                   VDD 1.76%, VSS 1.95%
lvs                                2 shorts                       43 shorts
drc                                nothing beyond stock markers   8 M5.W.3 at the trunk, 29 at
                                                                  the router's violations
================================== ============================== ==============================

The port row's trunk rule of double width breaks M5.W.3 where the trunk jogs horizontally on M5
(x = 43.8 and 228.7 um in the port row): the kit allows no horizontal M5 whose width is an even
multiple of the minimum. The slew misses are now mostly at the ends of crossings driven by flops of
the smallest size, for example an output buffer entry driving 109 um of M7 to the output register
(523 ps). The global route had left 253 such pins over the limit (401 ps), which repair_design did
not mend. The VSS drop is over 1.8% at 41 pins, all in the port row between x = 200 and 240 um.

The project's checks on the same database: ``make layout-checks`` 13 of 13, ``make scan-paths``,
``make four-state-top``, ``make scan-shift-top`` (40 chains, 72,555 flops), ``make ir-instances``
(worst u_tile1 VSS 2.718%, the top's own cells 2.164%) and ``make handoff`` pass, and ``make
top-check`` passes on top-place-27. ``make flat-timing`` fails: setup -22.46 ps, hold -33.25 ps at
FF, top-to-tile hold -3.83 ps and tile-to-top hold -7.18 ps at FF; its only unconstrained endpoints
are the 40 chains' first flops behind the false path from scan_in.

Clock arrivals on the extracted wires
-------------------------------------

``make top-clocks`` with the final stage's SPEF:

========= ================================ =================================
Corner    top-route-10                     top-route-11
========= ================================ =================================
SS        -16.7 to +84.5 ps, 1,267 over    -22.2 to +57.7 ps, 258 over
FF        -13.8 to +66.6 ps, 1,378 over    -15.6 to +41.3 ps, 99 over
TT        -14.8 to +73.5 ps, 1,343 over    -14.2 to +47.8 ps, 133 over
========= ================================ =================================

"Over" counts the 2,733 port registers beyond 30 ps of the top's mean. The latest register is in
each corner ``gen_stream[0].u_output_register.head_data[1]``. The trunk now matches its estimate:
read on the global-route wires of top-grt-27 and then on the extracted wires of the final stage,
each trunk buffer's arrival moves by -4.6 to +2.5 ps, and the port registers by -17.5 ps on
average. The spine's registers, however, move by -52.7 ps (-77.8 to -27.3 ps), so on extracted
wires the port row is 35 ps later against the spine than the balance read. The difference builds
up on the long root nets of the spine's and the tiles' branches, routed on M4 with the tree's
double spacing: from the branch's root buffer to the root of its tree the core branch reads
106.9 ps on the estimates and 89.1 ps extracted, and the tile branch 117.3 ps and 88.6 ps. The
global-route estimate reads a rule's width (the trunk's leg on top-grt-23: 50.4 ps at single width,
41.0 ps at double width). These root nets have the default width and double spacing, and their
estimates come out 20 to 30 ps slower than the extraction.

Hold and setup on extracted wires
---------------------------------

The misses of the final database by path class (worst of SS and FF):

========================================================== ========== ==========
Class                                                      Endpoints  Worst (ps)
========================================================== ========== ==========
hold: ``ing_data`` into retime A                           1,124      -20.4
hold: output buffer into the output register               75         -29.5
hold: other ingress sideband into retime A                 25         -35.8
hold: others                                               9          -12.6
setup: reset pipeline into the column skids                4          -20.7
setup: reset pipeline into the output buffers              3          -22.5
setup: column skid into the output buffer                  3          -3.5
========================================================== ========== ==========

In top-route-10 the same hold classes had 1,918 endpoints at -58.6 ps and 502 at -64.5 ps.

The ECO's route
---------------

The ECO stage of top-route-10 had stopped in its incremental global route. Three trials on the
routed database of top-route-10 looked for another way to route its changes. Each read the
extracted wires, repaired (repair_design: 1,064 buffers for 1,043 slew misses; repair_timing:
setup from -85.8 ps to +8.0 ps on the estimates of the new nets; hold repair: 1,204 buffers, then
the stage's buffer limit, RSZ-0060), legalised the new cells and took the wires off the nets of
every changed cell.

=========== ======================================================= ===================================
Trial       Route of the changed nets                               Detailed router's count, stopped
=========== ======================================================= ===================================
top-eco-3   a global route, then the detailed router over the other 510,956 at a tenth of the first round
            nets' wires
top-eco-4   as top-eco-3, with the guides of the nets that keep     549,119 at a tenth
            their wires taken off
top-eco-5   as top-eco-3, with signals held to M2 to M7 and the M8  548,052 at a tenth, 1,335,262 at a
            pin guides taken out, as the route stage does           fifth
=========== ======================================================= ===================================

The global route routes only the nets without wires (9,087 nets in 44 s in top-eco-3, whose list of
changed cells also counted cells that had been fixed in place; 4,744 nets once that was corrected).
A first round of a whole route counts about 3,000 at a tenth (top-route-10). The detailed router
therefore cannot work over the wires already in the database, and the ECO now takes the wires off
every net once the changed nets have their guides, and routes the whole design again from its
guides (``3680330``).

top-eco-6 ran that stage on the routed database of top-route-11, on 4 threads beside the sign-off
run. Read on extracted wires it starts from setup -22.5 ps and hold -35.8 ps (TNS -95.0 ps).
repair_design put in 795 buffers for 640 slew misses and one capacitance miss, repair_timing took
setup to +5.0 ps on the estimates of the changed nets, and hold repair found 1,394 endpoints and put
in 1,159 buffers before its limit, with -3.6 ps left. 2,661 cells were new, resized or moved, and
5,240 nets got new guides. The detailed router's first round then counted 9,165 violations at a
fifth, as a whole route does (top-route-11: 9,991), and the run was stopped there, since on 4
threads the route would have taken several hours. The ECO has therefore still not been run end to end.
