Integration
===========

``agg_top`` is delivered to the chip as one hardened block with its GDS, LEF, Liberty, netlist, SPEF and
SDC views, and the same views of ``agg_tile``, which it contains eight times. The chip's scan and filter
engines abut its south edge, and the egress sink sits across the die. The behaviour at the ports is
defined in the Interface document and the structure of the block in the Specification.

The layout described here is that of the Specification (Floorplan), with the port row under the south
row, output registers at the egress pins and every scan chain ending beside the west pins. Its outline,
pin positions, bump map and scan chains are given from it. The release database is the top of run
top-patch-6 (made by ``make top-gds`` at commit ``de4d3df``) with the tile of tile-final-6. Each table
names its run.

That database is not signed off. Its sign-off run finds no LVS short and no routing short, but the
router left two M3 spacing markers between a scan enable branch and ``VSS`` in the port row, inside
the block's abstract, and hold at FF misses by 0.56 ps at one endpoint inside the top.

Outline
-------

The block is 543.294 x 300.240 um. The south row of tiles is placed R0 and the north row MX, so that
both rows turn their port edge toward the spine between them. Heights are measured from the south edge.

====================== ========================= ===========================================================
Region                 Extent in y (um)          Contents
====================== ========================= ===========================================================
port row               0 to 12.960               retime A, output registers, second credit registers, port
                                                 buffers and the port row's clock trunk, 46 cell rows
                                                 from y = 0.540 um
south row              12.960 to 117.450         tiles 0 to 3
spine                  117.450 to 191.700        the rest of the top's logic, 275 cell rows
north row              191.700 to 296.190        tiles 4 to 7
north margin           296.190 to 300.240        supply straps only
====================== ========================= ===========================================================

=============== =========== ================ ================
Instance        Orientation Origin x (um)    Origin y (um)
=============== =========== ================ ================
``u_tile0``     R0          4.320            12.960
``u_tile1``     R0          140.832          12.960
``u_tile2``     R0          277.344          12.960
``u_tile3``     R0          413.856          12.960
``u_tile4``     MX          4.320            191.700
``u_tile5``     MX          140.832          191.700
``u_tile6``     MX          277.344          191.700
``u_tile7``     MX          413.856          191.700
=============== =========== ================ ================

Each tile is 125.118 x 104.49 um at a pitch of 136.512 um, with 11.394 um channels and 4.32 um margins at
the west and east edges.

Pins
----

=============== ======= ======= ============== ==============================================================
Edge            Layer   Pins    Pin size (um)  Placement
=============== ======= ======= ============== ==============================================================
south           M7      2,692   0.032 x 0.4    spread over the M7 tracks that the supply straps leave free,
                                               0.202 um apart on average and at least 0.128 um
west            M6      83      0.4 x 0.032    0.128 um apart, from y = 159.888 um downward
top of block    M9      2       straps         ``VDD`` and ``VSS``, the M9 supply straps (Power)
=============== ======= ======= ============== ==============================================================

The south edge carries the wide ports in the scan engines' byte-lane order. From west to east there are
lane groups 0 to 15, the sideband group and lane groups 16 to 31. Lane group *L* holds byte *L* of ingress
streams 0 to 7 (``ing_data[256s+8L+7:256s+8L]`` for stream *s*, 64 pins) and then byte *L* of egress
streams 0 and 1 (``egr_data[256e+8L+7:256e+8L]``, 16 pins), each byte in ascending bit order. The pin
positions are the same in the placed new layout and in top-route-4.

===== ===================== ===== =====================
Lane  Pin centres x (um)    Lane  Pin centres x (um)
===== ===================== ===== =====================
0     0.208 to 16.080       16    285.264 to 301.136
1     16.272 to 32.080      17    301.328 to 317.200
2     32.272 to 48.144      18    317.392 to 333.264
3     48.976 to 64.848      19    333.392 to 349.264
4     64.976 to 80.848      20    349.456 to 365.328
5     81.040 to 96.912      21    365.520 to 382.032
6     97.104 to 112.976     22    382.160 to 398.032
7     113.104 to 128.976    23    398.224 to 414.096
8     129.168 to 145.040    24    414.288 to 430.160
9     145.232 to 161.744    25    430.288 to 446.160
10    161.872 to 177.744    26    446.352 to 462.224
11    177.936 to 193.808    27    462.416 to 478.288
12    194.000 to 209.872    28    479.056 to 494.928
13    210.000 to 225.872    29    495.120 to 510.992
14    226.064 to 241.936    30    511.184 to 526.992
15    242.128 to 258.000    31    527.184 to 543.056
===== ===================== ===== =====================

The sideband group lies between x = 258.128 um and 285.136 um and is ordered by stream, west to east.

============================ ============================================================== ==============
Part                         Pins, in order                                                 x (um)
============================ ============================================================== ==============
ingress stream *s*, 0 to 7   ``ing_valid[s]``, ``ing_cfg[s]``, ``ing_row_valid[8s]`` to     258.128 to
                             ``ing_row_valid[8s+7]``, ``ing_credit[s]`` (11 pins)           276.048
egress stream *e*, 0 and 1   ``egr_valid[e]``, ``egr_ready[e]``, ``egr_slot_valid[4e]`` to  276.240 to
                             ``[4e+3]``, ``egr_kind[4e]`` to ``[4e+3]``, ``egr_tile[12e]``  285.136
                             to ``[12e+11]`` (22 pins)
============================ ============================================================== ==============

The west pins are centred on the spine, from north to south in the order below (placed new layout).

=================================== ====================================
Pins, north to south                Pin centres y (um)
=================================== ====================================
``clk``                             159.888
``rst_n``                           159.760
``scan_en``                         159.632
``scan_in[0]`` to ``scan_in[39]``   159.504 - 0.128 *i* for bit *i*
``scan_out[0]`` to ``scan_out[39]`` 154.384 - 0.128 *i* for bit *i*
=================================== ====================================

Clock
-----

The block has one clock pin, ``clk``, and no clock mux or crossing. The chip's clock controller sends
the core clock and, in shift mode, the shift clock on the same pin.

=========== =============== =============================================
Mode        ``clk`` period  ``scan_en``
=========== =============== =============================================
``func``    1.0 ns          low
``capture`` 1.0 ns          low, launch and capture at speed
``shift``   10.0 ns         high while shifting, timed as an input
=========== =============== =============================================

Every port budget counts from the mean clock arrival at the top's registers, not from the clock pin, so
the chip's tree must deliver the partners' clocks at the clock pin's arrival plus that mean. The table
gives the mean and the tile clock pins' arrival in top-patch-6 on its extracted wires (``make
top-clocks`` on its final SPEF). The Liberty columns give the earliest and latest arrival at the top's
registers, without on-chip variation, as the timing model states them at ``clk``. Each timing model is
written in an OpenROAD session of its own from the routed database, its extracted SPEF and the flow
mode's constraints, with the clock propagated and ``clk`` left undriven, so that the chip's own driver
is not counted twice (``make handoff``). In the models of top-patch-6 the minimum clock tree path
exceeds the maximum at every corner, unlike those of top-eco-16 (417.2 ps and 742.4 ps at SS), and the
cause has not been analysed, so the chip should take the mean arrival of the table and not the two
Liberty columns.

=========== ======================= ======================= ================================ =================
Corner      Liberty minimum clock   Liberty maximum clock   Mean arrival at the top's        Tile clock pins,
            tree path, rise (ps),   tree path, rise (ps),   registers, to be matched (ps)    arrival (ps)
            top-patch-6             top-patch-6
=========== ======================= ======================= ================================ =================
SS          610.9                   490.1                   663.7                            470.7 to 496.8
TT          474.2                   390.0                   512.5                            372.0 to 393.5
FF          389.7                   332.3                   425.7                            309.3 to 334.5
=========== ======================= ======================= ================================ =================

The mean arrival is the midpoint of the early and late rising edge, averaged over the 13,035 registers
of the top, as the port budgets take it. Those registers receive the edge from 634.3 ps to 709.4 ps at
SS. The tiles' registers lie their own insertion delay behind the tile clock pins, 263.4 ps at SS by
the tile's Liberty, and come 70.4 ps to 96.5 ps after the top's mean at SS. The registers on port paths
are to lie within 30 ps of the mean at every corner (Specification, Timing budgets), and sign-off holds
them within 50 ps. In top-patch-6 they lie from -23.9 ps to +42.0 ps of the mean at SS, 192 of the
2,732 beyond 30 ps, from -19.6 ps to +35.6 ps at TT (52 beyond) and from -18.6 ps to +32.0 ps at FF (16
beyond), the late end at the output register heads of stream 1, so the 30 ps window is open.
Sign-off's 50 ps window passes at every corner.

Port timing
-----------

The budgets below are the contract at the pins. An input budget is the latest arrival at the pin after
the reference edge, and an output budget is the time that the outside needs before the next reference
edge. The reference edge is the clock pin's edge plus the mean arrival of the Clock table, and the
earliest arrival of an input and the earliest change of an output are both at that edge (minimum delay
0 at every port).

=============================== =========== ============ ========== ==================== =======
Ports                           Direction   ``func``,    ``shift``  Driver assumed       Load
                                            ``capture``
=============================== =========== ============ ========== ==================== =======
``ing_valid``, ``ing_cfg``,     in          400 ps       4.0 ns     BUFx2_ASAP7_75t_R
``ing_row_valid``, ``ing_data``
``ing_credit``                  out         400 ps       4.0 ns                          4 fF
``egr_ready``                   in          500 ps       5.0 ns     BUFx4_ASAP7_75t_R
``egr_valid``,                  out         500 ps       5.0 ns                          8 fF
``egr_slot_valid``,
``egr_kind``, ``egr_tile``,
``egr_data``
``rst_n``                       in          500 ps       5.0 ns     BUFx4_ASAP7_75t_R
``scan_en``                     in          held low     4.0 ns     BUFx2_ASAP7_75t_R
``scan_in``                     in          false path   4.0 ns     BUFx2_ASAP7_75t_R
``scan_out``                    out         400 ps       4.0 ns                          4 fF
``clk``                         in                                  chip's clock tree
=============================== =========== ============ ========== ==================== =======

In the stitched netlist, in ``func`` and ``capture`` every load of ``scan_in`` is the scan input of a
chain's first register, which takes its functional input while ``scan_en`` is low, so no path from
``scan_in`` is live there.

The Liberty views state the timing at the pins against the clock pin's edge. The figures below are the
ranges over each group of pins in the views of top-patch-6, the later of rise and fall, outputs at the
loads of the budget table.
A negative setup value is the time by which data may arrive after the clock pin's edge.

=============================== ======================= ======================= =========================
Ports                           Setup at SS (ps)        Hold at FF (ps)         Clock to output (ps)
=============================== ======================= ======================= =========================
ingress inputs                  -464.6 to -230.4        311.6 to 355.9
``egr_ready``                   -309.4 to -307.7        344.9 to 346.2
``rst_n``                       -334.2                  292.6
``scan_en``                     982.7                   275.5
``scan_in``                     -467.5 to 278.2         -352.6 to 362.4
``ing_credit``                                                                  820.7 to 848.8 at SS,
                                                                                515.4 to 529.7 at FF
egress outputs                                                                  808.7 to 866.0 at SS,
                                                                                493.5 to 540.5 at FF
``scan_out``                                                                    763.5 to 799.1 at SS,
                                                                                471.9 to 493.4 at FF
=============================== ======================= ======================= =========================

With the mean arrival of 663.7 ps at SS (top-patch-6), the 500 ps egress budget needs every egress
output at the pin within 1,163.7 ps of the clock pin's edge. Every egress pin is driven by an output
register in the port row directly above it, and the slowest takes 866.0 ps. In top-route-4, whose
egress outputs still came from the output buffer in the spine, the slowest took 1,191 ps.

Ingress partner
---------------

Each ingress stream uses valid and credit. The partner may present a block (``ing_valid`` high for one
cycle) only while it holds a credit, and every block, configuration packets included, uses one credit.
Each cycle in which ``ing_credit`` is high returns one credit. The partner must register ``ing_credit``
before using it, so a credit at the pin in cycle *c* can be used by a block in cycle *c* + 2 at the
earliest. The slowest turnaround that keeps full rate is a block in cycle *c* + 3, which makes the credit
loop 9 cycles long for the 9 credits of a stream. A partner that takes *T* cycles from credit to block,
with *T* above 3, gets 9 blocks in every 6 + *T* cycles. At full rate each stream takes one block a
cycle, 8 rows per stream and 64 rows per cycle in all.

Egress sink
-----------

Each of the two egress streams uses valid and ready. A beat transfers in a cycle in which ``egr_valid``
and ``egr_ready`` are both high. While ``egr_valid`` is high and ``egr_ready`` is low, every egress output
keeps its value, and ``egr_valid`` falls only after a transfer. Every egress output is zero while
``egr_valid`` is low and in an empty slot. ``egr_ready`` may change in any cycle and reaches only the
output register's clock gates and state registers.

A beat carries one to four entries in slots 0 upward, and ``egr_tile`` names the tile of each. The entries
of one tile keep their order, and the order between tiles is free. An entry leaves the tile's egress in
cycle *n* and reaches the egress pins in cycle *n* + 4 at the earliest. In the peak workload each stream
carries about 2.25 entries a cycle, and the top bench's workload run reads 64.000 rows per cycle. A sink
that holds ``egr_ready`` low fills the buffers back to the tiles of that stream, and their ingress credits
then stop until it takes beats again. The other stream is not affected.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low. The block has no synchronizer, so the chip drives
``rst_n`` from a register on ``clk``, and ``clk`` runs throughout the reset. The ingress partners and the
egress sink are reset together with the block. With ``rst_n`` low in cycles *c* to *c* + *w* - 1, the
ports behave as follows.

=============================== =================================== ======================================
Port                            During reset                        After reset
=============================== =================================== ======================================
``rst_n``                       low for *w* of at least 3 cycles    high
``ing_credit``                  may still be high in cycles *c* to  low until cycle *c* + *w* + 5, then
                                *c* + 2, low from cycle *c* + 3     high in cycles *c* + *w* + 6 to
                                                                    *c* + *w* + 14 (9 credits)
ingress inputs                  ignored, the partner holds no       the first block may follow the first
                                credit                              credit (cycle *c* + *w* + 8)
``egr_valid`` and every egress  may still show a beat in cycles     low and zero until the first entry
output                          *c* to *c* + 2, low and zero from   after reset
                                cycle *c* + 3
``egr_ready``                   any value, no beat transfers from   any value
                                cycle *c* + 3
``scan_en``, ``scan_in``,       not affected by reset               not affected by reset
``scan_out``
=============================== =================================== ======================================

The partners are in reset from cycle *c* as well, so they ignore what the ports show in cycles *c* to
*c* + 2. From cycle *c* + 3 until the first returned credit, no port offers or accepts a transfer. The
minimum length of 3 cycles lets every register that can still hold a credit on its way back clear before
the partner leaves reset, and covers the reset pipeline and the opening edge of every clock gate.

Scan
----

Every register is a scan flop (SDFH), and every clock gate opens while ``scan_en`` is high. There are 40
chains. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]`` and ends in a register of the top beside the
west pins, which drives ``scan_out[i]``. ``scan_en`` is never registered. It is buffered from its pin to
the scan enable of every flop and the test enable of every clock gate at both levels.

=================== =================================================== ================================
Chains              Contents                                            Length in flops
=================== =================================================== ================================
4\ *k* to 4\ *k* +  the four chains of tile *k* (tile-final-5, 1,860     1,861 each
3, *k* = 0 to 7     flops each), then the chain-end register
32 to 39            the top's own chains, stitched by placement, then   1,625 for chains 32, 33, 35, 36
                    the chain-end register                              and 38, 1,626 for 34, 37 and 39
=================== =================================================== ================================

The lengths of the top's own chains are those of top-patch-6 and top-eco-16 alike, since the scan
stitch is made at placement and kept by the later stages. In the stitched netlist a chain-end register takes the chain's last flop
on both its functional and its scan input, so ``scan_in`` reaches only the first flop of its chain. In top-route-4, before the output registers and the chain-end registers, they were 1,487
and 1,488 flops. The new layout has 72,555 flops in its chains in all.

The kit's scan flop has only an inverted output, so a chain inverts at some of its links. The netlist
gives the chains flop by flop, and the scan shift simulation (``make scan-shift-top``) flushes every chain
of the final netlist.

A shift leaves the block's state undefined until the next reset of the minimum length. The RTL's
assertions stay off from a shift until that reset has ended in each module, so a chip simulation can
run shift and capture on the RTL with its assertions on.

In shift mode ``clk`` runs at the 10 ns shift period and ``scan_en`` is high. ``scan_en`` is timed in
shift mode only, with the 4.0 ns budget of the Port timing table, so one slow cycle (10 ns) must pass
between the last shift edge and the launch pulse of a capture test, during which ``scan_en`` falls.

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal, and ground ``VSS``. Its supply pins are the M9 straps
of its grid, 1.96 um wide and running north to south, each net's straps 10 um apart and the two nets
5 um apart (53 for ``VDD`` and 54 for ``VSS`` in the abstract of top-route-4, whose straps were 1.6 um
wide, as were those of top-route-11; 1.96 um since top-route-12). The grid has M8 and M9 meshes over
the whole die, M7 straps with vias down to the tiles' M6 supply straps, and M1 and M2 rails in the spine
and the port row. It is built by ``scripts/top_pdn.tcl``.

The supply reaches the block only through a bump array over its whole outline: 11 columns by 6 rows on a
50 um pitch, 66 bumps, centred on the die. In the new layout the first bump centre is at (21.647,
25.120) um, in top-route-4 at (21.647, 20.665) um. ``VDD`` and ``VSS`` alternate in a checkerboard, and
bump (*column*, *row*) is ``VDD`` where *column* + *row* is even, counted from the south-west corner. Each
bump is a 16 um pad over the M9 straps of its net, fed at 16 points on those straps. The chip must connect
every bump, because every drop figure assumes all of them. The bump map is written by
``scripts/top_bumps.tcl`` at floorplan (``bumps.csv``, ``bumps.toml`` and ``tile_bump_offsets.csv`` in
the top's build folder).

The 40 bumps in rows 0, 1, 4 and 5 outside column 5 lie over tiles, and carry supply only. Tiles 0, 3, 4
and 7 have 6 bumps over them, and tiles 1, 2, 5 and 6 have 4. The 26 bumps of rows 2 and 3 and of column 5
lie over the spine and the channels between tiles 1 and 2 and between tiles 5 and 6.

The table gives the bump map with the current of each bump at 1.25 times the power, from the static IR
analysis of sign-off on top-route-4 (199 mW with the tiles) scaled by 1.25. Each rail then carries
354.9 mA, 10.8 mA a bump on average. The kit states no current limit for bumps or vias.

===== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Row   Col. 0   1        2        3        4        5        6        7        8        9        10
===== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
5     VSS 6.2  VDD 18.0 VSS 5.9  VDD 7.8  VSS 12.5 VDD 5.2  VSS 14.3 VDD 9.3  VSS 5.8  VDD 16.9 VSS 5.2
4     VDD 5.2  VSS 17.1 VDD 5.4  VSS 10.5 VDD 17.0 VSS 5.5  VDD 14.8 VSS 8.5  VDD 5.3  VSS 18.1 VDD 6.5
3     VSS 7.1  VDD 9.8  VSS 7.8  VDD 9.8  VSS 12.2 VDD 6.8  VSS 11.7 VDD 10.0 VSS 7.6  VDD 10.2 VSS 5.7
2     VDD 8.0  VSS 13.4 VDD 12.5 VSS 14.8 VDD 16.9 VSS 10.3 VDD 15.2 VSS 13.1 VDD 11.9 VSS 14.4 VDD 10.2
1     VSS 9.5  VDD 22.4 VSS 8.9  VDD 11.4 VSS 16.9 VDD 6.9  VSS 18.9 VDD 12.8 VSS 8.7  VDD 21.7 VSS 8.0
0     VDD 4.5  VSS 16.2 VDD 5.0  VSS 9.4  VDD 14.3 VSS 5.8  VDD 12.6 VSS 7.7  VDD 5.0  VSS 17.2 VDD 5.7
===== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

Currents are in mA. Column *c* is centred at x = 21.647 + 50\ *c* um and row *r* at y = 25.120 + 50\ *r*
um in the new layout. The highest currents, 22.4 mA on ``VDD`` and 18.9 mA on ``VSS``, are at bumps of
row 1, over the south row of tiles.

IR drop per tile instance
-------------------------

The static drop limit is 3% of the supply per rail at 1.25 times the power of the peak workload. The drop
of the top and that of the tile add, and the 2.4% that the limit leaves at the workload's power is
shared as 1.8% for the top, from the bumps to the vias onto the tiles' M6 straps, and 0.6% for the tile.
The tile pitch is not a multiple of the bump pitch, so the four tiles of a row meet the bump array at
four offsets, and each instance is analysed alone (``make ir-instances``). The tile's drop is computed
with the tile fed at that instance's own M7-to-M6 vias, and added to the top's drop at the same tile.

The figures below are those of run top-patch-6 with tile-final-6 (``make ir-instances``, excerpt in
``runs/agg_top-patch-6-ir.txt``). The activity is that of the tile bench's workload run (seed 1,
3,147 cycles on the tile's final netlist, at TT), which gives 17.99 mW a tile. The top's cells draw
101.07 mW, with their ingress ports and the tiles' egress data toggling at the rates of that run. The
offset is that of the bump array from the tile's origin in the tile's own frame, and the net is that of
the bump at the offset.

=========== ====== ======================= ======= ====== ========== =========== ============ =========
Instance    Orient Bump offset dx, dy (um) Net     Rail   Top (mV)   Tile (mV)   Total (mV)   Total
=========== ====== ======================= ======= ====== ========== =========== ============ =========
``u_tile0`` R0     17.327, 12.160          VDD     VDD    10.15      4.27        14.43        2.061%
                                                   VSS    11.30      4.77        16.07        2.296%
``u_tile1`` R0     30.815, 12.160          VSS     VDD    10.08      5.02        15.10        2.157%
                                                   VSS    13.30      4.54        17.84        2.549%
``u_tile2`` R0     44.303, 12.160          VDD     VDD    12.68      4.10        16.78        2.398%
                                                   VSS    9.93       4.47        14.40        2.057%
``u_tile3`` R0     7.791, 12.160           VDD     VDD    10.70      4.27        14.97        2.139%
                                                   VSS    10.90      4.77        15.68        2.239%
``u_tile4`` MX     17.327, 21.070          VSS     VDD    9.24       4.27        13.51        1.931%
                                                   VSS    10.94      4.77        15.71        2.244%
``u_tile5`` MX     30.815, 21.070          VDD     VDD    9.57       5.02        14.59        2.084%
                                                   VSS    12.35      4.54        16.89        2.413%
``u_tile6`` MX     44.303, 21.070          VSS     VDD    12.08      4.10        16.18        2.311%
                                                   VSS    8.99       4.47        13.46        1.922%
``u_tile7`` MX     7.791, 21.070           VSS     VDD    9.76       4.27        14.03        2.004%
                                                   VSS    10.66      4.77        15.43        2.205%
=========== ====== ======================= ======= ====== ========== =========== ============ =========

The worst instance is ``u_tile1`` on ``VSS`` at 2.549%, of which the top gives 1.900% and the tile
0.649%. The top's own cells reach 2.302% on ``VDD`` and 2.109% on ``VSS``, both at fillers in the
spine's lower half. In top-route-4, before the port row, the worst instance was the same at 2.708% and the top's
own cells reached 3.028% on ``VDD`` at a clock buffer of the spine.

Routing layers
--------------

The block routes its signals on M1 to M7, and the tiles on M1 to M6. M8 and M9 carry power only. The
abstract obstructs every layer from M1 to M9 over the block, so the chip routes no signal across it, and
its supply reaches the block only through the bumps on the M9 straps. Chip signals meet the block at its
pins on the south edge (M7) and the west edge (M6).

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final databases in ``build/handoff`` (the
folder is set by ``HANDOFF_DIR``, the source folders by ``HANDOFF_TILE`` and ``HANDOFF_TOP``). It stops
with ``FAIL hand-off`` on any missing or empty input or output.

=============================== ======================================= ==========================================
View                            Files                                   Built by
=============================== ======================================= ==========================================
layout                          ``agg_top.gds``, ``agg_tile.gds``       ``make top-gds``, ``make gds``
abstract                        ``agg_top.lef``, ``agg_tile.lef``       ``make handoff`` (``scripts/top_views.tcl``),
                                                                        ``make views``
timing, one corner a file       ``agg_top_SS.lib``, ``_TT``, ``_FF``,   ``make handoff`` (``scripts/top_views.tcl``),
                                ``agg_tile_SS.lib``, ``_TT``, ``_FF``   ``make views``
netlist                         ``agg_top.v``, ``agg_tile.v``           ``make top-final``, ``make final``
parasitics                      ``agg_top.spef``, ``agg_tile.spef``     ``make top-final``, ``make final``
constraints of each mode        ``agg_top_func.sdc``, ``_capture``,     ``make handoff``, from the level's SDC as
                                ``_shift``, and the same for the tile   the routed layout resolves it
grid                            ``scripts/top_pdn.tcl``                 ``make top-floorplan``
bump map                        ``scripts/top_bumps.tcl``               ``make top-floorplan``
IR drop per instance            ``build/ir_instances/report.txt``       ``make ir-instances``
=============================== ======================================= ==========================================

Each timing model is written in an OpenROAD session of its own, because with several corners loaded
every view gets the slowest clock-to-output. The models use the flow mode of the constraints, which
times every port, including ``scan_en`` and ``scan_in``. The constraints of each mode count the port
budgets from a register at the mean clock arrival of the routed layout (``-reference_pin``). In the test
of ``make handoff`` on top-route-4 and tile-final-5 the top's abstract took 13 s and its timing models 63 s
at SS, 63 s at TT and 66 s at FF, and the whole collection 7 minutes. On top-patch-6 with tile-final-6 (on three
cores) they took 26 s, 108 s, 111 s and 103 s, and the whole collection 12 minutes.
