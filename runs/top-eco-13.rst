Top: the ECO's lost patches, and repairs with a full route
==========================================================

The ECO of top-route-12 (sources of ``4c0955c``) extracted parasitics in its own session and then
wrote its database. Extraction rewrites the routed nets in memory and drops the router's patches,
so the database that went on to the final stage and to sign-off had lost them. Written from the
routed database of top-route-12 in one session, before and after ``extract_parasitics``:

==================================== ============ ============
DEF of route.odb                     before       after
==================================== ============ ============
lines of the NETS section            1,593,878    329,416
``RECT`` shapes (patches)            111,901      2,780
==================================== ============ ============

The sign-off of top-route-12 had found 34,444 V1.M2.EN.2 markers (vias whose M2 enclosure is a
patch), M3.S.6 at 3,682, M2.S.6 at 556, seven M2 shapes of the database missing from the GDS, and
corner spacings in the thousands in its routing check. They had been put down to the ECO's
flavour swaps. With the patches kept, the sign-off of top-eco-13 (below), whose ECO makes the same
swaps, finds none of them. The final stage already wrote its database before extracting. The route
stage now writes ``route.spef`` after ``route.odb`` in the same way, and the ECO reads that file and
extracts only after it has written ``eco.odb``.

With the route stage's SPEF read in place of its own extraction, the ECO's timing after the swaps
reads -5.95 ps at the worst setup endpoint, as the final stage did, where the ECO of top-route-12
had read -930.9 ps.

The repairs
-----------

With the patches kept, the ECO goes on to repairs that need new cells, within an incremental
global route, on the route stage's parasitics for every net that they leave alone:

- ``repair_design`` on the extracted wires (top-eco-13: 195 slew and 1 capacitance misses, 209
  buffers, 7 cells resized),
- ``repair_timing -setup`` with a margin of 10 ps (-5.95 ps to -1.98 ps, 15 cells resized, pins
  swapped on 38),
- a BUFx2 ahead of the clock pins of the output registers that ``egr_ready`` still cannot reach in
  time, one for each of the 6 clock nets that they hang on, because they are clocked about 100 ps
  ahead of the register at the mean arrival from which the port budgets count,
- hold buffers at the data pins, to 1 ps of margin, and to 15 ps for the tiles' egress into the
  skids, which flat timing reads 8 to 13 ps shorter than the tile's views do (top-route-12: -36.7 ps
  flat against -23.8 ps at SS): 3,121 buffers at 3,081 endpoints in top-eco-13, of which the skids'
  tail registers take about 2,700 (2,723 at 2,683 endpoints in the first attempt at top-eco-11).
- In top-eco-12 and top-eco-13 only, the VSS straps on M7 began at 0.783 um, where the VDD
  straps do, instead of 0.513 um (below).

Routing the changes
-------------------

============ =============================================================== ====================
Trial        What happened                                                   Result
============ =============================================================== ====================
top-eco-10   682 hold buffers at 1 ps of margin, their nets and the 56       stopped in its third
             violations' nets taken up, and the detailed router run over     attempt for memory
             the remaining wires of the route stage: 2,075 violations
             after its first round, then DRT-1231 (a pin without access
             point) twice, on scan inputs far from any new cell
top-eco-11   the repairs above, 6,684 nets taken up: 12,914 and 4,097        stopped after
             violations after two rounds, then DRT-1231 three times          1 h 40 min
             (two scan inputs and a scan enable), each time in a round
             that took up nets of the route stage
top-eco-12   the same repairs, every net's wires taken off and the whole     setup -68.6 ps
             top routed again within its guides, as in the route stage: 52   (below)
             violations after eight rounds
top-eco-13   as top-eco-12, with the stage's cells barred from the resizer   see below
             and the M7 straps changed first
============ =============================================================== ====================

top-eco-12 routed without DRT-1231 in 38 minutes on 14 threads (peak 29.0 GB), but its timing after
the route read
-68.6 ps of setup: the ECO's session had no list of barred cells, so ``repair_design`` had put an
RVT HB1xp67 (340.6 ps at SS) into the path from tile 0's retime A to its retime B. top-eco-13 bars
the cells that the other stages bar. It also changed the straps before the incremental global route,
on the guess that the router had kept their old shapes, which was wrong (below).

Each DRT-1231 came on a net that the route stage had routed and the router took up near its own
violations. Taking that net's wires off and starting again passed the pin, but cost a whole first
round each time. A first attempt at top-eco-11 repaired the skids and the rest in two calls, and the
second call read its hold slacks on the placement estimate that the first had set for every net:
7,546 more buffers at 4,771 endpoints. It was stopped, and the repair now takes all endpoints in one
call.

The M7 straps
-------------

20 of the 56 violations of top-route-12 were M7 spacings between a south-edge port pin and ``VSS``.
Each such pin lies on the track beside a VSS strap, 32 nm from it, and its first via goes to the
lowest M6 track at 0.464 um, so the via's M7 end runs 1 nm alongside ``VSS``, which begins at
0.513 um. A shape that wide needs 72 nm. top-eco-12 and top-eco-13 began the VSS straps at 0.783 um
instead, where the VDD straps begin. The markers stayed (17 and 16), and sign-off's grid check of
top-eco-13 found 1,267 pins and shapes cut off from ``VSS``: the lowest ``VSS`` rail (y = 0.531 to
0.549 um) reaches the grid only through via stacks under the VSS straps, and the ``VSS`` beside the
pins is those stacks' M7 pad (0.513 to 0.567 um), not the strap. The change is out of the ECO again.
The pins beside the VSS straps need to move off those tracks, or the stacks off the pins, in the
floorplan.

top-eco-13
----------

The detailed route of the whole top took 49 min 18 s on 12 threads. Its last round took the
memory to a peak of 47.0 GB, which is all that the machine has:

============ ======== ======== ======== ======== ======== ======== ======== ========
Round        0        1        2        3        4        5        6        7
============ ======== ======== ======== ======== ======== ======== ======== ========
top-route-12 33,064   6,060    4,842    357      71       58       56       56
top-eco-12   32,197   5,785    4,563    278      68       54       52       52
top-eco-13   32,794   5,841    4,766    318      67       55       55       27
============ ======== ======== ======== ======== ======== ======== ======== ========

Of the 27, 16 are still the M7 spacings at the south edge (above). 10 are shorts
on M6 where crossings pass the tiles' north edges (5 with a tile's obstruction, 5 with ``VDD`` or
``VSS``), and 1 an M3 spacing to ``VDD`` in the spine.

========================== ==================== ====================
Figure                     top-route-12, final  top-eco-13, final
========================== ==================== ====================
setup at SS                -6.0 ps, TNS -6.0    -0.9 ps, TNS -1.2
hold (SS and FF)           -23.8 ps             -2.6 ps (20 endpoints)
slew over the limit        189 nets             145 pins
router violations          56                   27
cells                      55,388               58,724
top's own area             10,128.0 um2         10,466.2 um2
hold buffers               6,379                9,500
LVT, SLVT, RVT             96.3%, 1.4%, 2.4%    96.1%, 1.6%, 2.2%
========================== ==================== ====================

The setup left is ``egr_ready[1]`` into two output register heads whose slack had been above the
5 ps at which the ECO clocks a head later. The hold left is the output buffer into the output
register's spare entry at FF. The new route moved the wires of every net, so the slews that
``repair_design`` had mended on the route stage's wires are not the ones that are over the limit
now (worst 609.5 ps at ``place17602/A``).

Sign-off
--------

``signoff run signoff/agg_top.toml -j 8 --record`` on top-eco-13 (1 h 20 min) gives
``SIGNOFF FAIL agg_top``, 22 passed; failed: grid, ir, drc; open: routing, lvs, slack, electrical
(summary lines in ``agg_top-eco-13-signoff.txt``, figures in ``signoff.csv``):

================================ ============================== ==============================
Check                            top-route-12                   top-eco-13
================================ ============================== ==============================
setup at SS                      -10.6 ps, 39 endpoints         -1.0 ps, 2 endpoints
hold at FF                       -20.0 ps, 487 endpoints        -2.6 ps, 39 endpoints
hold at SS                       -23.8 ps                       passes
slew over 320 ps at SS           899 pins (514 ps)              145 pins (609.5 ps)
capacitance                      1 pin                          passes
DRC beyond stock blocks          V1.M2.EN.2 34,444, M3.S.6      none (the check fails only on
                                 3,682, M2.S.6 556 and others   the pending row left for it)
routing check                    corner spacings in thousands   27 (16 M7, 10 M6 shorts, 1 M3)
LVS                              2 shorts, 7 M2 shapes missing  2 shorts
                                 from the GDS
grid, IR                         pass, 1.67% and 1.76%          VSS cut off (1,267 pins), VSS
                                                                drop not computed
clocks                           pass                           pass
================================ ============================== ==============================

The project's checks on the same database: ``make layout-checks`` 13 of 13, ``make scan-paths``,
``make four-state-top`` and ``make scan-shift-top`` (40 chains, 72,555 flops) pass, as do ``make
handoff`` and ``make top-check`` (on top-place-30). ``make flat-timing`` fails: setup -0.98 ps at SS,
tile-to-top hold -5.02 ps at SS and -9.99 ps at FF, now at the skids' head registers, which take the
tile's egress as the tail registers do and got only the 1 ps margin. ``make ir-instances`` stops
with PSM-0069 on the cut ``VSS``. ``make top-clocks``: port registers from -49.2 ps to +33.3 ps of the
mean at SS (958 beyond 30 ps), -25.5 ps to +24.1 ps at FF.

What was not done
-----------------

The ECO's repairs are judged on the route stage's parasitics and then the whole top is routed
again, so its own figures after the route (setup -0.9 ps, hold -2.6 ps) are the first that count.
No second round of repairs was run on the new wires. The flow without the strap change (``50cd4e7``)
has not been run. The skids' head registers need the wider hold margin as well. The hold
buffers for the skids answer a difference between flat timing and the tile's views that has not
been traced to its source.
