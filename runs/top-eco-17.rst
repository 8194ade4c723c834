Top: M7 at global route, and the route of the new placement to sign-off
=======================================================================

The placement of top-place-31 (the south-edge pins a track further from the M7 straps, ``a73d712``,
and the lift of repair buffers over the south row, ``3a4e3fb``) and its tree top-cts-36 did not
reach zero overflow at global route: 5 gcells after 30 extra rounds in top-grt-29 (an hour of the
router alone), 7 in top-grt-30 without the M6 region over the tiles. Every one was a crossing of the
south row jogged on M6 near the spine through a tile's side margin, the pattern of the 10 M6 shorts
of top-eco-15. This record reads why, and follows the fix through the detailed route, the ECO, the trim and
sign-off (top-grt-31, top-route-13 and top-eco-17, all from the sources of ``a592b17``).

M7 over the rows
----------------

Over the rows M7 is the only layer the crossings have. The router halves a layer over an
obstruction of the layer below when the via down is wide (record ``top-global-route.rst``), so it
counts 4 tracks of M7 in a 0.57 um gcell where the 64 nm grid has 8 or 9. A first pass on
top-cts-36 with the stage's settings and no extra rounds (a probe, which repairs nothing) left
9,627 overflowing gcells over the south-row tiles, 6,985 of them at a capacity of 4 and the rest at
0 to 3 beside the straps. 3,523 nets cross the middle of the row (2,248 crossings of the port row on
M7 and 470 down the channels on M5, the rest buffered nets between the port row and the spine), so
the router's count was about 90% used along the whole row, and the last crossings took whatever
sliver of M6 the tile edges left.

No net goes down to M6 over a tile, so the wires there pass straight over, and the halving is for
vias that never come. The stage now gives M7 1.75 times the router's count (7 tracks a gcell),
which leaves the straps' clearance and room for the detailed router's detours.

top-grt-31 is the stage run again on the same tree-stage database with that one change (8 threads,
20 minutes for the whole stage):

=========================================== ============== ==============
Figure                                      top-grt-29     top-grt-31
=========================================== ============== ==============
extra rounds to the end of the global route 30             3
global route alone                          61 min         2 min
overflowing gcells after it                 5              0
M6 guides inside the south-row tiles        75 on 51 nets  1 on 1 net
M5 demand (gcell tracks)                    283,799        216,292
wire length (um)                            1,653,605      1,574,175
setup after the repairs (ps, SS)            not reached    -25.4
hold after the repairs (ps, FF)             not reached    +2.5
overflow after the repairs                  not reached    0
=========================================== ============== ==============

(The M6 guides are counted above the tile's 1.06 um bottom margin, whose gcells take the vias down
to the port row.) Every repair round ended at zero overflow, and the lift found no pin net below M7
over the south row.

Egress heads at global route (not kept)
---------------------------------------

Setup at the end of top-grt-31 was -25.4 ps, all of it ``egr_ready[1]`` into the output register
heads of stream 1, 5.4 ps more than the plan allows at the start of a detailed route. The ECO
closes that class by giving the heads that ``egr_ready`` still misses a later clock (one BUFx2 on
each of their clock nets). The same step was tried in the global-route stage after its setup
repair, from the database before its repairs (the stage resumed after the global route):

======================================== ============ ============ ============
Figure                                   top-grt-31   top-grt-32   top-grt-33
======================================== ============ ============ ============
rounds of later head clocks              none         2            1
clock nets given a buffer                -            36 and 6     36
setup after the hold repair (ps, SS)     -25.4        -3.4         -13.1
hold after the hold repair (ps)          +2.5         -36.6        -36.6
hold endpoints cut short by setup        2            104          102
======================================== ============ ============ ============

With the later clocks the spare entry of the output register missed hold into the heads at SS
(``spare_stored[232]`` into ``head_data[232]``, the head clocked at 822.1 ps against 645.8 ps), and
the hold repair could not mend it without breaking the setup from ``egr_ready``, since both enter
the head's AO22. Neither was kept. The detailed route started from top-grt-31, with the setup
miss 5.4 ps beyond the plan's 20 ps and hold repaired.

The detailed route
------------------

top-route-13 (12 threads, 7 rounds as ``TOP_ROUTE_ITERATIONS`` sets, 59 minutes, peak 32.1 GB)
ended with 2 violations, both M3 spacings of a scan-enable net to VSS in the spine:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23827.
   [INFO DRT-0199]   Number of violations = 4610.
   [INFO DRT-0199]   Number of violations = 3878.
   [INFO DRT-0199]   Number of violations = 254.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 2.

top-route-12 stood at 56 from its fifth round on the old placement. M7 carries 369,948 um of the
1,479,835 um of wire.

The ECO and the trim
--------------------

The ECO stage (12 threads) read setup -36.6 ps and hold -45.9 ps on the route's extraction. Its
repairs: 127 cells one flavour faster for setup and 1,225 slower for hold, 14 crossing drivers up
to BUFx12f, 152 buffers on 128 nets for slew, and 2,715 hold buffers at 2,762 endpoints (51 cut
short by setup). No egress head needed a later clock: after the setup repair no path from
``egr_ready`` was within 5 ps. Its full route (46 minutes, peak 30.3 GB) ended with one violation,
a recheck marker on M2 of a scan-enable net in the spine:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24175.
   [INFO DRT-0199]   Number of violations = 4556.
   [INFO DRT-0199]   Number of violations = 3769.
   [INFO DRT-0199]   Number of violations = 294.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 1.
   after the ECO:
   worst slack max 4.0
   worst slack min -11.2

The trim then took 74 drivers one flavour faster for slew (100 pins over its 310 ps bound before,
8 after), 4 cells faster for setup and 933 slower for hold, and changed 42 leaf buffers for hold
ends that no swap could close. 198 endpoints stayed short of their hold margin with no cell left to
change. top-eco-17 is this ECO database with its trim, final stage and GDS.

============================== ================== ==================
Final stage                    top-eco-16         top-eco-17
============================== ================== ==================
setup (ps, SS)                 +5.8               +5.6
hold (ps, FF)                  +1.5               -8.3
slew pins over 320 ps (SS)     (72 at sign-off)   8 (worst 355.7 ps)
router violations              17                 1
hold buffers                   10,938             10,166
cells, of them buffers         60,139, 31,723     59,682, 31,286
own cell area (um2)            10,622.9           10,517.8
LVT, SLVT, RVT                 95.5%, 1.8%, 2.7%  94.6%, 1.8%, 3.6%
============================== ================== ==================

The hold misses of the final stage are of two classes, both at FF. The output buffer's entries
into the output register heads (``entry_stored[15]`` into ``head_data[15]``, -8.3 ps) launch at
388.4 ps from the spine's clock and capture at 510.8 ps in the port row. The ingress into retime A
(``ing_data[1640]`` into ``gen_tile[6].u_retime_pin.block_stored[104]``, -5.3 ps) already passes
two HB4xp67, and retime A is clocked at 485.9 ps against the 410.9 ps from which the port budget
counts. The ECO repaired the ingress to 1 ps, which the full route that follows does not keep.

Sign-off and the project's checks
----------------------------------

The whole sign-off of top-eco-17 with tile-final-5 was run with ``--record`` on 8 cores in 1 h 44 min
(summary lines in ``runs/agg_top-eco-17-signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL agg_top (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks; open: electrical

Routing, DRC and LVS fail only through the pending rows of top-eco-16's markers, which no longer
match anything: the router's and sign-off's routing checks find no violation, the DRC deck finds none
beyond a stock block's rules on the 341 windows drawn, and LVS finds no short. Those rows are gone.
The slew misses fell from 72 pins at SS to 8 (2 at TT, 1 at FF, worst 355.7 ps at ``place15637/A``).
The port-register skew fails at SS (68.6 ps against 50 ps, 53 of 2,727 over) and TT (56.7 ps, 4 over),
all at the output register heads of stream 1. The static drop passes, and so do the grid and every
other group.

======================== ============================= =============================
Sign-off                 top-eco-16                    top-eco-17
======================== ============================= =============================
setup (SS)               +1.6 ps                       +5.6 ps
hold (FF)                +1.5 ps                       -16.8 ps, 862 endpoints
slew pins (SS)           72, worst 490.4 ps            8, worst 355.7 ps
routing markers          17                            0
LVS shorts               2                             0
DRC beyond stock         2 (M5.AUX.3)                  0
port-register skew (SS)  passes                        68.6 ps
power                    212.46 mW                     211.61 mW
======================== ============================= =============================

Hold fails at sign-off by far more than the final stage read, at 862 endpoints at FF (worst -16.8 ps,
``ing_data[1640]`` into ``gen_tile[6].u_retime_pin.block_stored[104]``, 3.81 ns in all), 65 at TT
and 9 at SS. Setup passes. The ingress budget counts from the register nearest the mean clock
arrival (``at_mean_arrival``). Sign-off loads one corner at a time and so takes, at FF, the register
nearest the fast corner's mean, ``gen_tile[2].u_retime_tile.block_stored[222]``, whose early
arrival is 399.4 ps. The flow's stages load SS and FF together, and the helper then takes the
register nearest the mean at both corners at once, whose early arrival at FF is 410.9 ps. Every
ingress path at FF therefore starts 11.5 ps later in the flow than at sign-off, which is the
difference between the final stage's -5.3 ps and sign-off's -16.8 ps on the same path. In
top-eco-16 the final stage and sign-off agreed on hold (+1.5 ps); its references were not compared.
The repairs after the tree need the fast corner's own reference for the port paths, a change not yet
made.

``make flat-timing`` fails on the same ingress paths (-16.76 ps at FF, -6.90 ps at TT, -2.57 ps at
SS), and now also on top-to-tile hold at FF (-11.95 ps, ``gen_tile[4].u_retime_tile`` into
``u_tile4``'s ingress port register). Setup passes (+5.63 ps at SS), and so does tile-to-top hold
(+21.08 ps at SS, +6.21 ps at FF), which the ECO's margins on the tile skids were for. The final clock tree
clocks the tiles' registers 61.4 ps to 81.3 ps after the top's mean at SS and 37.0 ps to
54.9 ps at FF (``make top-clocks`` on the final SPEF), against 23.6 ps to 49.9 ps at SS in
top-eco-16, which is what the top-to-tile hold at FF loses.

``make top-clocks`` puts the port registers at -27.8 ps to +68.6 ps of the mean at SS (391 of 2,732
beyond 30 ps), -20.2 ps to +56.7 ps at TT (202) and -20.4 ps to +49.5 ps at FF (99). The late end is
``gen_stream[1].u_output_register.head_data[7]`` at every corner, though the ECO gave no head a later
clock.

The patch stage
---------------

The hold ends that the full route of the ECO leaves short now get a stage of their own between the
trim and the final stage (``scripts/top_patch.tcl``, ``c8e9f9d``): a chain of HB4xp67 at the data
pin of each end short of 2 ps, or at the last pin along its hold path with setup room, and a route
of only the nets that the chains cut. A trial of it on top-eco-17's trim (top-patch-1, 4 threads),
made before the port reference's difference was added to the margin of paths from input ports, so
with 2 ps everywhere:

.. code-block:: text

   before the patch:
   worst slack max 5.6
   worst slack min -8.3
   patch: 65 ends within 2.0 ps, 65 hold buffers at 65 pins, 0 ends without room along their path
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   after the patch:
   worst slack max 5.6
   worst slack min 2.0

The route took 59 minutes with a peak of 21.7 GB and met no pin without an access point. Which pins
the heads' chains went to was not read. The stage ended with a Tcl error after its last report, because its script was edited while it ran and
OpenSTA's ``source`` reads a script a command at a time; its database, extraction and reports had
been written. The first attempt of the trial, run beside the sign-off run's drop analysis and flat
timing, was killed for memory. The stage as committed in ``c8e9f9d`` was started once on the same trim (top-patch-2, 12 threads).
It measured the port reference's difference as 11.7 ps at SS and 11.4 ps at FF, but found the same
65 ends, because its test for a path from an input port asked for the cells of the path's first pin,
which a top-level port also answers. A probe on the final database with the port test of the
present script counts 3,164 ends within 13.7 ps, 1,100 of them from input ports, so the stage will
add about that many hold buffers. top-patch-2 was stopped after the first round of its route (38
violations, 13 minutes) to end the session. Neither trial's database nor a final stage on it has
been through sign-off.

The other project checks on top-eco-17 pass: ``make layout-checks`` (13 of 13, SLVT 1.77% at the top
and 7.91% in all), ``make scan-paths``, ``make four-state-top`` (control outputs known from cycle 7),
``make scan-shift-top`` (40 chains, 72,555 flops), ``make top-check``, ``make handoff`` and
``make ir-instances`` (worst u_tile1 VSS 2.548%, the top 1.899% and the tile 0.649% of it; the top's
own cells 2.659% on VDD and 2.216% on VSS, lines in ``runs/agg_top-eco-17-ir.txt``). The hand-off's
Liberty of the top at FF gives its clock pin a minimum clock tree path (387.0 ps rising) above its
maximum (326.4 ps rising), which was not looked into.

Not done
--------

The patch stage as committed has not been run, and nothing after the trial has been through
sign-off. The heads of stream 1 sit late at every corner with no later clock from the ECO, and the
final clock tree clocks the tiles 61 ps to 81 ps after the top's mean at SS; neither was read
further. The detailed route and the ECO ran on 12 threads, while ``make`` runs its stages on 8, so a
rebuild by ``make`` gives other wires.
