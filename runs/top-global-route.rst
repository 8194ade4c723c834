Top: the global route of the port row top
==========================================

The global routes top-grt-14 and top-grt-15 of the port row top did not end. This record reads
why, from probes on the tree-stage database of top-cts-23 (commit ``b4b68ab``), and the changes
that followed. A probe is ``global_route`` alone, with the stage's layer and region settings,
a set number of rounds and a congestion report; it repairs nothing. Overflow is the router's
total over all layers, from its final congestion report.

Why the route did not end
-------------------------

The router gave up double spacing on one clock net in the port row at a time and then began
its rounds again, and so never ended (``GRT-0273``, 3 nets in top-grt-15, 89 in a probe of 3
rounds a try). The clock nets of the port row's gate copies lie side by side along the row.

With double spacing taken off the port row's clock nets before the route (probe 1), the rounds
ran through, and 10 of them left 15,124 of overflow, nearly all vertical over the two middle
tiles of the south row: 7,278 gcells with a capacity of 4 and a usage of 5. Over a tile the
router counts M7 at half its tracks, because M7 lies above the tile's obstruction on M6 and its
via down is wide (``adjustTransitionLayers`` in OpenROAD's global router: a layer whose default
via is wider than 0.8 of its pitch gets half its capacity over an obstruction of the layer below).
The stage also took M2 to M6 away across the whole width of the south row, the channels
included, so that the nets between the port row and the spine had M7 alone, at half, over 500
of the row's 543 um.

With the region over the four tiles only and the channels keeping every layer (probe 2, 10
rounds), the overflow fell to 5,668, nearly all horizontal, in the port row and over the tile
edge beside the third channel (x 360 um to 440 um, y 0 to 40 um). Each channel then carried
about 550 of the vertical wires at y = 60 um, against 40 to 90 for each 20 um over the tiles.
Taking 60% of the port row's horizontal layers away as well (probe 3) gave 166,579: the row
needs its horizontal tracks.

Of the 727 global-route wires that cross x = 420 um inside the port row, 123 are nets of wire
buffers from repair with both ends in the row, 82 of wire buffers fed from the spine, 70 of
placement buffers and 25 of wire buffers into the spine: buffer chains between the port row and
the spine whose horizontal legs run in the row. The lifting of placement (run top-place-16) moved
only a buffer with a pin in the spine, so the rest of such a chain stayed in the row, and the tree
stage's repairs added more.

Changes
-------

- ``scripts/top_grt.tcl``: double spacing taken off every clock net with a pin in the port row;
  M2 to M6 taken away over each tile of the south row only, the channels keep every layer.
- ``scripts/top_lift.tcl``: after the repairs of placement, the tree stage and the global route,
  a repair buffer in the port row whose chain of buffers ends at a cell in the spine goes up to
  the foot of the spine at the same x. Port, hold, clock and scan enable buffers stay.

Result
------

A probe of 10 rounds on the tree stage of top-cts-27, with both changes and the rebuilt wide
nets, left an overflow of 4 (two gcells of M6 in the spine), against 5,668 for the same probe on
top-cts-23. The stage's own global route top-grt-17 on top-cts-27 (stage script of ``e08df28``)
ended with no overflow at all, and no pin net below M7 over the south row.

Its repairs on global-route wires first ran outside an incremental route, where the resizer ran
the whole router again for every repeater; repair_design, which reports only at its end, had not
ended after 45 minutes and the stage was stopped. Taken up again from the saved global route, with the
repairs inside ``global_route -start_incremental`` and ``-end_incremental`` (stage script as
committed in ``13d1276``), the stage took about 20 minutes:

=========================================== ============ ============ ==========
Step of top-grt-17                          Setup (ps)   Hold (ps)    Overflow
=========================================== ============ ============ ==========
global route                                -167.3       -47.8        0
clock domains balanced (342 buffers)        -168.0       -40.6        -
repair_design (2,202 buffers, 1,443 nets)   -            -            -
repair_timing                               -44.9        -            -
lift (243 buffers), incremental route       -33.8        -40.6        0
hold in bulk (1,815 buffers), route         -36.6        -19.0        0
=========================================== ============ ============ ==========

Setup is at SS and hold the worse of SS and FF, on global-route wires. The 247 endpoints left
short of setup are all ``egr_ready`` into the output heads. Of the worst path, 112 ps lie between
the reference register's late clock (782.3 ps) and the head's early one (670.4 ps), about 72 ps
of them the 5% derates and 40 ps by which the head is clocked ahead of the reference on
global-route wires; 85 ps are the two gates that formed the select from the pop, and 200 ps the
select's trunk. The head now takes the sink's ready straight
from its pin (commit ``13d1276``); that top is built again as top-place-21 onward. The 13 hold
endpoints left are those whose setup slack cut their chains short.

The detailed route of top-grt-17 first stopped on the router's M8 stubs at the pins (DRT-0155),
which ``scripts/top_route.tcl`` now takes out. It was then started as a trial at -36.6 ps, outside
the 20 ps that the closure asks for before a detailed route, to see whether the router converges
on the new floorplan.

Probes
------

======= ============================================================== ======== =========
Probe   Settings (on top-cts-23)                                       Rounds   Overflow
======= ============================================================== ======== =========
1       double spacing off in the port row, M2 to M6 off across the     10       15,124
        row's whole width as in top-grt-15
2       as 1, M2 to M6 off over the tiles only                          10       5,668
3       as 2, the port row's M2, M4 and M6 at 0.6 adjustment            10       166,579
4       as 2                                                            40       stopped
                                                                                 after 24
5       as 2, on top-cts-27                                             10       4
======= ============================================================== ======== =========

The output register's head
--------------------------

The tree stage of top-cts-23 missed setup by 83.5 ps from ``egr_ready`` into the enables of the
head's clock gate copies, which the tree clocks about 150 ps ahead of the head's registers. The
head now has a load select on every bit instead (commit ``58441cc``; top function checks pass).
That moved the miss to the select's own distribution: the port row's logic was placed at the mean
of all its neighbours, so a register's select could stand 195 um away from it, and with the
selects beside their registers (placement at the mean of the loads, from the registers back) the
repairs still left the select of each stream as chains of wire buffers along the row with
stretches of up to 70 ps unbuffered. ``scripts/top_fanout.tcl`` builds the six wide nets of the
output registers again: a buffer for every 40 um of loads on a trunk of buffers 60 um apart.

=============== ==================================================== ============ ===========
Run             What it tried                                        Setup (ps)   Hold bufs
=============== ==================================================== ============ ===========
top-synth-5     the head's load select (``58441cc``)                 -            -
top-place-17    as top-place-16                                      -184.6       -
top-cts-24      tree of top-cts-23                                   -183.8       5,723
top-place-18    port row logic at the mean of its loads              -280.1       -
top-cts-25      as top-cts-24                                        -302.0       5,476
top-place-19    buffer chains lifted out of the port row             -280.1       -
top-cts-26      as top-cts-24, lifting after the tree's repairs      -301.8       5,227
top-place-20    the wide nets built again                            -0.9         -
top-cts-27      as top-cts-26                                        +6.4         5,292
=============== ==================================================== ============ ===========

Setup is the worst at SS on placement estimates after the stage's repairs (ideal clocks at
placement), in top-place-17 to top-cts-26 every one of them ``egr_ready`` into a head register's
select. Hold after the tree's bulk repair is -2.6 ps in top-cts-27. On the placement of top-place-19 the rebuilt wide
nets alone took it from -280.1 ps to -14.8 ps, before any repair.

Hold buffers
------------

The tree stage of top-cts-27 needs 5,292 hold buffers, and its global route 1,815 more. Before
repair at FF the largest class is the ingress into retime A, all 2,048 data bits, worst -41.9 ps.
One such path at FF (``ing_data[100]`` into ``gen_tile[0].u_retime_pin.block_stored[100]``, read
on the tree-stage database of top-cts-27 before its hold repair):

=========================================================== ==========
Part                                                         ps
=========================================================== ==========
input delay: the reference register's clock, early            385.8
(a column skid register in the spine; common path 31.7 ps)
port buffer HB4xp67                                           +35.5
data at retime A                                              422.2
retime A's clock, late                                        448.0
hold uncertainty and the register's hold time                 +13.6
slack                                                         -39.4
=========================================================== ==========

The port budgets count from the registers' mean clock arrival, and the sign-off command's
reference is a register of the spine, so the 5% derates fall on nearly all of the roughly 410 ps
of insertion at FF on both sides, about 40 ps, with no common path to take back. Every ingress bit
therefore needs about two HB4xp67 after its port buffer, some 4,000 buffers for this class alone,
and the target of fewer than 4,000 hold buffers is not met by the tree as it stands. The tile
egress into the skids (about 1,870 endpoints, worst -13.8 ps) has the same cause across the tile
edge.

Runs after the head's change
----------------------------

top-place-21 and top-cts-28 build the top of commit ``13d1276`` (the head takes ``egr_ready``
straight from its pin). At placement setup is -0.7 ps and hold +17.7 ps on ideal clocks; after
the tree setup is -37.7 ps, from ``rst_n`` into the reset pipe's first register, where bulk hold
put five HB4xp67 (about 80 ps each at SS, against the 55 ps that ``scripts/top_hold.tcl``
assumes), and -15.6 ps from ``egr_ready`` into the heads; hold -1.5 ps after 5,949 hold buffers.
Its global route top-grt-18 ended with no overflow as well. Its repair_design, inside the
incremental route, runs the router's maze over the whole grid for every repeater
(``FastRouteCore::getOverflow2Dmaze`` under ``makeRepeater``, read with gdb) and reports only at
its end; the stage was stopped 19 minutes into it and taken up again from the saved global route,
where repair_design took about 10 minutes (1,986 buffers in 1,336 nets).

=========================================== ============ ============ ==========
Step of top-grt-18                          Setup (ps)   Hold (ps)    Overflow
=========================================== ============ ============ ==========
global route                                -231.1       -48.9        0
clock domains balanced (192 buffers)        -238.3       -21.3        -
repair_design (1,986 buffers, 1,336 nets)   -            -            -
repair_timing                               -16.4        -            -
lift (196 buffers), incremental route       -11.0        -20.2        0
hold in bulk (686 buffers), route           -19.6        -0.7         0
=========================================== ============ ============ ==========

top-grt-18 meets what the closure asks before a detailed route: no overflow, setup within 20 ps
(-19.6 ps at SS) and hold repaired (-0.7 ps; 37 endpoints had their chains cut short by setup).
No pin net lies below M7 over the south row. Hold buffers: 5,949 at the tree stage and 686 here,
6,635 in all. Its detailed route top-route-5 was started at once, with no cap on its rounds.

The trial detailed route of top-grt-17 (8 threads, no cap on its rounds) left 69,627 violations
after its first round (38 min 41 s), most of them on M2 to M4: shorts 10,286 on M2, 6,846 on M3
and 3,134 on M4, end-of-line keep-outs 11,235 on M2, 4,658 on M3 and 6,127 on M4. Its second
round stood at 55,530 at 30% of the design.

Clock leaves and the hold guard
-------------------------------

On the global-route wires of top-grt-17, 33 register clock pins exceeded 60 ps of slew at TT,
up to 123.5 ps, on tree leaves whose registers lay up to 169 um apart (39 of 1,260 leaves over
60 um of half perimeter after the tree of top-cts-28). For top-cts-29, the tree of top-place-21,
``balance_split_leaves`` gave such a leaf a copy of its buffer for each further 30 um square of
its registers (commit ``d04af41``), and bulk hold read HB4xp67 at 80 ps at SS, as a chain of them
on ``rst_n`` measured in top-cts-28, where 55 ps had let five of them break setup by 37.7 ps:

============================================= ============ ============
Tree stage                                    top-cts-28   top-cts-29
============================================= ============ ============
clock pins over 60 ps at TT (placement est.)  13 (78.8)    0 (58.1)
balance buffers                               1,002        2,108
setup at SS (ps)                              -37.7        -9.0
hold (ps)                                     -1.5         -8.8
hold buffers (cut short by setup)             5,949 (59)   6,855 (179)
============================================= ============ ============

The split leaves are domains of their own, and their copies stand at the far end of their parent's
wire, so the balance put 1,106 more delay buffers in, and the hold repair 906 more buffers. Its
global route top-grt-19 ended with no overflow but far worse than top-grt-18:

================================= ============ ============
Global route                      top-grt-18   top-grt-19
================================= ============ ============
balance buffers on its wires      192          657
setup after repair_timing (ps)    -16.4        -19.1
setup, hold after lift and route  -11.0, -20.2 -60.0, -78.6
hold buffers at global route      686          2,910
setup at the end (ps)             -19.6        -115.7
hold at the end (ps)              -0.7         -13.3
hold buffers in all               6,635        9,765
================================= ============ ============

Both changes of top-cts-29 are therefore taken back (the scripts are again those of top-grt-18);
which of them, or their sum, cost the timing was not separated.

The detailed route of top-grt-18
--------------------------------

top-route-5 routes top-grt-18 with no cap on its rounds, on 8 threads, at the same time as other
runs. Its rounds so far:

======= =============== ===========
Round   Violations      Time
======= =============== ===========
1       68,576          35 min 45 s
2       26,529          44 min 14 s
3       24,038          25 min 43 s
======= =============== ===========

After round 1 most were on M2 to M4 (shorts 10,192 on M2, 6,655 on M3, 3,306 on M4; end-of-line
keep-outs 11,004 on M2, 4,640 on M3, 6,089 on M4), as in the trial on top-grt-17 (69,627). The
global route left these layers at 30.7%, 33.1% and 35.3% of their capacity after its adjustment
of 0.25. The third round took off only 2,491, so the route converges slowly on these layers; the
run was in its fourth round when the session's runs were stopped, and no routed database of it
was kept.
