Top: clock branches, a common delay line and balance on global-route wires
==========================================================================

The top was built again on the views of tile-final-5, from synthesis (run top-place-12, sources
of ``02077a9``) through three clock-tree variants and their global routes. This record gives
what each variant changed and what it measured; the figures are at SS with 5% OCV unless a
column says otherwise, and clock arrivals are the midpoint of the early and late rising edge
(``make top-clocks``).

Cause
-----

In the first pass (record ``top-first-pass.rst``) the tree builder balanced the top's 126 clock
gates and 229 ungated registers against the tiles' 263 ps insertion delay on one tree. It
clustered the gates as macro sinks 250 um across, and put chains of up to twelve BUFx16f delay
buffers in each gate's branch across the spine. On global-route wires those chains' nets
detoured through the crowded rows, and the registers' arrivals spread over 178 ps.

Changes
-------

``scripts/top_cts.tcl`` and ``scripts/top_balance.tcl``, in the order of the runs:

- top-cts-11: the tiles' clock pins and the top's own sinks get a root buffer each by the clock
  port (BUFx12f, a kind the tree builder does not use, since it builds no tree on a net that one
  of its own buffers drives). The tree is built with ``-no_insertion_delay``, and one line of
  BUFx4 ahead of the top's root buffer, common to all its registers, makes up the tiles'
  insertion delay. The leaf split of the domain balance no longer counts the tree builder's dummy
  loads as clock-gate pins: it split 649 leaves, and a register behind such a split sat 35 ps to
  120 ps after its neighbours on the same gate; 40 leaves are split now.
- top-cts-12: every clock gate is taken from ICGx1 to ICGx3 (an ICGx1 drove its branch's root
  buffer with a 148 ps slew on global-route wires), split leaves use BUFx12, and the tiles'
  registers are balanced 30 ps after the top's (``balance_tile_lead``).
- top-cts-13: the delay line is made up to the latest tile rather than the tiles' mean. The far
  tiles' pins come late off their branch, and the domain balance can delay the other tiles but
  not advance those: in top-grt-11 tiles 0, 3, 4 and 7 sat 74 ps to 86 ps after the top's mean.

``scripts/top_grt.tcl``: after the global route, the domain balance runs again on global-route
wires, two rounds, each round's buffers routed in an incremental window of their own (the timer
reads no global route inside the window: the first form of this step stopped top-grt-10 with
EST-0005). A domain's own measured step counts only within half and twice the median step,
since a step read as 2 ps gave one domain eight buffers in top-grt-11. ``TOP_GRT_RESUME=1`` takes
the stage up from the saved global route (``grt_global.odb``); make never sets it.

Figures
-------

============================== ============ ============ ============ ============ ============
Figure                         top-grt-7    top-grt-10   top-grt-11   top-grt-12   top-grt-12
                               first pass                (stopped)    before rep.  final
============================== ============ ============ ============ ============ ============
skew, top registers            178.0 ps     154.3 ps     84.1 ps      89.4 ps      89.3 ps
port registers from the mean   up to +112.4 -38.4/+61.1  -33.5/+45.7  -34.0/+50.7  -30.0/+59.2
port registers beyond 30 ps    1,404        305          55           74           41
tiles from the top's mean      -9.1/+34.3   -37.8/+5.2   +6.1/+86.2   -15.9/+16.8  +37.8/+59.1
overflowing gcells             68           60           74           74           -
============================== ============ ============ ============ ============ ============

The first four columns are read on the saved global route, before any repair; the last on
top-grt-12's final database, after the balance, repair and bulk hold. At FF top-grt-12 ends with
a skew of 65.4 ps and port registers from -25.5 ps to +39.9 ps of the mean (5 beyond 30 ps).

============================== ============== ============== ============== ==============
Stage result                   top-grt-9      top-grt-10     top-grt-12     change
                               (first pass)                                 (9 to 12)
============================== ============== ============== ============== ==============
setup WNS                      -241.0 ps      -208.0 ps      -117.8 ps      +123.2 ps
setup TNS                      -3,649.6 ps    -2,712.1 ps    -1,471.5 ps
hold WNS                       -57.8 ps       -34.4 ps       -39.0 ps       +18.8 ps
hold buffers, tree stage       not counted    9,708          7,590
hold buffers, global route     15,119         13,899         11,439         -3,680
cells                          66,434         61,111         56,315         -10,119
top's own cell area            9,709 um2      9,276.8 um2    8,928.6 um2    -780 um2
============================== ============== ============== ============== ==============

top-grt-12's worst setup path is ``u_tile3/scan_out[3]`` to the west port ``scan_out[15]``: the
far tile's scan output crosses 470 um of spine to the west edge, held to the 0.4 ns output
budget of func and capture. 58 endpoints miss setup (50 ``group_shown`` registers of the output
buffers from ``egr_ready``, 4 ``scan_out``, 4 ``egr_data``), 120 miss hold, the worst an ingress
bit into a retime register at -39.0 ps: the bulk hold repair read the port budget against the
register nearest the mean of both corners, which at SS sits 43 ps ahead of the mean.

Open after these runs
---------------------

- Clock-pin slew at TT on top-grt-12's wires: 55 register clock pins over the 60 ps limit, the
  worst 144 ps, on leaf nets that span up to 140 um (a gate's 13 registers over 57 um; one split
  leaf of six ungated registers over 140 um).
- The hold buffers are still 19,000 in all, most at the ingress registers and the tile skids.
- The far tiles' scan outputs against their output budget.

Detailed route and sign-off checks (top-route-4)
------------------------------------------------

top-grt-12's database was routed in detail with the router capped at two rounds
(``TOP_ROUTE_ITERATIONS=1``, 46 and 59 minutes on 8 threads): 68,224 violations after the first
round and 20,653 after the second (top-route-3: 67,058 after two). The final stage's extraction
gives setup -149.4 ps and hold -59.4 ps, TNS -4,681.0 ps, in the flow's session of two corners.
The GDS merges the tile's GDS of tile-final-5.

Sign-off checks on it, in two runs with ``--only`` (``slack, clocks, electrical, parasitics,
corners, routing, placement, structure, size, grid, design, levels`` and ``drc, lvs, ir``):

=========== ========================================================================================
Check       Result on top-route-4
=========== ========================================================================================
slack       open: output setup -122.2 ps at SS (``group_shown[8]`` to ``egr_data[38]``, 14 of 598
            outputs), setup -84.3 ps (``egr_ready[0]`` into ``group_shown[10]``, 264 endpoints),
            hold -37.4 ps at FF (``ing_data[1553]`` into a retime register, 232 endpoints), -17.9
            ps at SS (6)
electrical  open: slew over 320 ps at 1,914 pins at SS, worst 619 ps at the scan-enable pins of a
            column skid; one output at 23.07 fF against 23.04
lvs         open: 943 shorts from the router's open violations
ir          within the limit: 1.67% on VDD and 1.73% on VSS (limit 1.8%), 199 mW with the tiles
routing     open: 36 of 40 rule items fail, 19,224 markers (1,429,478 um of signal wire)
clocks      open: port-register skew 84.3 ps at SS (41 of 3,376 over 50 ps), 65.8 ps at TT and
            54.4 ps at FF (5 over); clock-pin slew 134.2 ps at TT (50 pins over 60 ps)
structure,  pass
levels,
size,
design,
placement,
grid,
parasitics,
corners
=========== ========================================================================================

The drc deck had not ended when this record was written.
Own checks on top-route-4: ``make flat-timing`` fails (setup -122.23 ps at SS, hold -37.36 ps at
FF, top-to-tile hold -3.69 ps and tile-to-top hold -6.00 ps at FF, 40 unconstrained endpoints in
func and capture); ``make layout-checks`` (13 of 13), ``make scan-shift-top`` (40 chains, 71,421
flops), ``make four-state-top`` (from cycle 7), ``make scan-paths`` and ``make ir-instances``
(worst u_tile1 VSS 2.708%) pass; the top's own cells reach 3.028% on VDD there.

Causes read on top-route-4
--------------------------

- Setup: ``egr_ready`` reaches the ``group_shown`` state flops of both output buffers across
  the spine, and the ``group_shown`` registers drive ``egr_data`` within the 0.5 ns output budget;
  the far tiles' ``scan_out`` crosses 470 um of spine to the west pins within 0.4 ns.
- Hold: the ingress bits into the retime registers at FF, where the bulk hold repair read the port
  budget against the register nearest the mean of both corners together.
- Slew: the scan-enable net of the column skids (619 ps), and the leaf clock nets above.
- Routing: two router rounds leave 20,653 violations in the spine, whose rows are filled to 22.4%
  (8,928.6 um2 of cells and about 100 um2 of taps in 40,339.6 um2), 19,000 of the cells hold
  buffers; the spine's widest cut carries 1,506 routed nets over 4,340 tracks.

Trial top-cts-14 and top-grt-13 (stopped)
-----------------------------------------

A trial took every leaf buffer whose registers saw more than 70 ps of clock slew at SS to BUFx24
(7 at the tree, 5 more on global-route wires) and read the constraints again after the balance on
global-route wires. Its tree stage ended at -54.2 ps setup and +3.0 ps hold with 6,779 hold buffers
(top-cts-13: -33.5 ps, +0.9 ps, 7,590), and its global route at 64 overflowing gcells and -201.4 ps
setup before repair (top-grt-12: -293.7 ps at the same point). The slew repair that follows did not
end in 20 minutes, where top-grt-12's took under one, and the run was stopped; the cause was not
found, and the trial's changes are not in the flow.

The runs were made from the working tree between ``3501a6b`` and the commit that adds this
record; top-cts-13 ran without the bounds on a domain's own step, which top-grt-12's balance had.
