Top: the ECO's crossing nets, hold margins and the whole grid
=============================================================

top-eco-13 left three classes that the ECO itself had made or could reach: slew at 145 pins, the
M7 VSS strap trim that cut the lowest VSS rail off the grid (out since ``50cd4e7``), and hold at
the skids' head registers and the output register's spare entry. top-eco-14 and top-eco-15 run the
ECO again on the routed database of top-route-12, each with the changes below.

Slew on the wires across the south row
--------------------------------------

On the extracted wires of top-eco-13, the 145 pins over the limit lie on 48 nets. 27 of them are
driven by a BUFx2 (SLVT) that the ECO's ``repair_design`` had put on a wire across the south row.
Repair places such a buffer over the row, where no row holds it, and the legaliser then takes it
down into the port row, so the whole crossing hangs on it:

=========================== ========= =============================== ==========================
Pin                         Slew (ps) Driver                          Driver's place (um)
=========================== ========= =============================== ==========================
``place17602/A``            609.5     ``wire37901`` BUFx2 (SLVT)      369.5, 12.2 (port row)
``place17194/A``            541.0     ``wire38016`` BUFx2 (SLVT)      170.4, 11.3 (port row)
``place16660/A``            428.3     ``crossing_driver_214328747``   90.6, 5.9 (port row)
                                      BUFx6f
=========================== ========= =============================== ==========================

None of the 27 buffers is in the route stage's database (highest repair buffer there:
``wire37089``). The lift (``scripts/top_lift.tcl``) now treats a buffer over the south row like one
in the port row, and the ECO lifts after ``repair_design`` and after ``repair_timing`` and adds
crossing buffers, as the global route stage does. 16 more of the 48 nets were crossing buffers
(BUFx6f) at up to 428 ps, so a crossing buffer whose far loads read over 300 ps on the extracted
wires goes up to BUFx12f: 100 of them in the ECO of top-route-12.

top-eco-14 still read 104 pins over the limit, worst 596.3 ps at ``place17141/A`` behind a BUFx12f.
The wires of three of those nets, read from the ECO's database:

=========================== ========= ================================================
Pin                         Slew (ps) Wire (um per layer)
=========================== ========= ================================================
``place17141/A``            596.3     M2 90, M3 120, M4 25, M5 13, M6 1
``place21382/A``            430.1     M2 111, M3 118
``place17602/A``            429.6     M2 26, M3 118, M4 75
=========================== ========= ================================================

These crossings went down the channels on M3 and along the port row on M2, at 36 and 46 ohm/um,
instead of over the tile on M7. The ECO's incremental global route ran without the global route
stage's layers and capacity (``scripts/top_grt_layers.tcl``), which take M2 to M4 out of the
south row's band and its channels, and every net that the repairs touched, the 100 resized crossing
buffers among them, was routed again without them. The ECO now sources that file before its
incremental global route and goes back to M2 to M7 for the detailed route.

Hold margins
------------

The ECO repairs hold at the data pins to a margin of 1 ps, with these wider margins:

============================================ ========== ================================================
Endpoints                                    Margin     Reason
============================================ ========== ================================================
skids' tail registers                        15 ps      flat timing reads the tiles' egress 8 to 13 ps
                                                        shorter than the tile's views (top-route-12)
skids' head registers                        15 ps      same paths; flat timing of top-eco-13: -9.99 ps at FF
output register's spare entry                6 ps       -2.6 ps at FF after the full route of top-eco-13
output register's heads (top-eco-15)         12 ps      scan link into a head whose clock is one buffer
                                                        later, -14.4 ps after the route of top-eco-14
============================================ ========== ================================================

The later head clocks are inserted after ``repair_timing``, and their new clock nets have no
parasitics when the hold slacks are read, so a link from an earlier head into a later one read as
met. top-eco-14 also widened the slack bound for a later head clock from 5 to 8 ps (12 clock nets
against 6), which gave more such links. top-eco-15 goes back to 5 ps.

M6 at the tiles' edges
----------------------

The 10 M6 markers of top-eco-13 lie on five nets (four crossing nets and ``net26143``), where their
guides from the global route drop from M7 to M6 within 2 um of a south-row tile's north edge and
jog on M6 through the tile's 1.08 um margin, which its abstract leaves open, to the channel. The
tile's topmost straps begin at that margin. top-eco-14 put an M6 blockage over each tile's margins
while it routed. The five nets kept their guides, since the incremental global route takes up only
changed nets, and their markers went from 10 to 23 (with M4 and M5 via stacks at the same places
and with the blockage itself), so the blockage is out again. The fix belongs in the global route:
the band over the south row keeps M5 and M6 for two gcells at its edges, and the margins are open
in the abstract.

top-eco-14
----------

ECO of ``3a4e3fb`` on top-route-12. The detailed route took 52 min 45 s on 12 threads, peak 30.1 GB;
its eighth round was again a guides round, so no stubborn round ran:

============ ======== ======== ======== ======== ======== ======== ======== ========
Round        0        1        2        3        4        5        6        7
============ ======== ======== ======== ======== ======== ======== ======== ========
top-eco-13   32,794   5,841    4,766    318      67       55       55       27
top-eco-14   33,001   5,823    4,593    326      91       79       68       68
============ ======== ======== ======== ======== ======== ======== ======== ========

Of the 68: 17 M7 spacings at the south-edge pins (unchanged, see below), 23 shorts on M4 to M6 on
the five nets above, 20 M3 shorts and 3 M3 spacings with the spine's supply via stacks, 1 M4
spacing at a tile pin and 4 M2 end-of-line markers. Its final stage read setup -3.7 ps
(``egr_ready[1]`` into a head), hold -14.4 ps (the scan link above), 104 slew pins, 60,134 cells
(31,718 buffers) and 10,622.3 um2 of own area, with 4,549 hold buffers in the ECO. Its sign-off was
stopped after a few minutes in favour of top-eco-15.

The south-edge pins
-------------------

The 16 to 17 M7 markers are pins on the track 32 nm from a VSS strap. The deck wants 72 nm beside
a strap, which is wide metal, and the pin's first via breaks it where the strap begins at the lowest
rail. The floorplan chose free tracks at exactly 0.32 um from a strap's centre, and a rounding kept
the track on one side of each strap and dropped its twin. The pin clearance now counts the 72 nm
and the pin's half width (``a73d712``): 7,319 free tracks against 7,425. That change has been run
through the floorplan stage only, so the databases here still have the old pins.

top-eco-15
----------

ECO of ``5407385`` on top-route-12 (the sources of ``5407385`` less one blank line of a comment).
Its prep took 4 minutes: 187 cells one flavour faster and 1,313 slower, 100 crossing buffers up to
BUFx12f, ``repair_design`` 172 slew and 1 capacitance misses with 185 buffers, 14 repair buffers
lifted into the spine, 7 clock nets of later heads, and 4,559 hold buffers at 4,545 endpoints
(31 cut short by setup). The detailed route took 58 min 12 s on 12 threads; its stubborn round
took the memory to a peak of 44.9 GB:

============ ======== ======== ======== ======== ======== ======== ======== ========
Round        0        1        2        3        4        5        6        7
============ ======== ======== ======== ======== ======== ======== ======== ========
top-eco-15   32,872   5,979    4,865    336      61       46       46       17
============ ======== ======== ======== ======== ======== ======== ======== ========

The 17 left: 10 M6 shorts on the five nets at the tiles' edges (5 with a tile's obstruction, 5
with ``VDD`` or ``VSS``), 4 M3 shorts with supply via stacks in the spine, and 3 rectangle-only
markers on M5 of a net of the port row's clock trunk. The M7 markers at the south-edge pins are
gone in this route, although the pins are the same.

========================== ==================== ==================== ====================
Figure (final stage)       top-eco-13           top-eco-14           top-eco-15
========================== ==================== ==================== ====================
setup at SS                -0.9 ps, TNS -1.2    -3.7 ps, TNS -3.7    -3.0 ps, TNS -12.4
hold (SS and FF)           -2.6 ps              -14.4 ps             -5.4 ps (20 endpoints)
slew over the limit        145 pins             104 pins             128 pins
router violations          27                   68                   17
cells                      58,724               60,134               60,139
buffers                    30,308               31,718               31,723
top's own area             10,466.2 um2         10,622.3 um2         10,622.9 um2
hold buffers               9,500                10,928               10,938
LVT, SLVT, RVT             96.1%, 1.6%, 2.2%    96.2%, 1.6%, 2.2%    96.2%, 1.6%, 2.2%
========================== ==================== ==================== ====================

The setup left is ``egr_ready[1]`` into four output register heads (-3.0 ps to -1.2 ps). The hold
left is the output buffer into the spare entry at FF (-5.4 ps, with its 6 ps margin) and the
ingress into retime A of tiles 2 and 4 (-2.9 ps), each after the full route moved its wires.

Of the 128 slew pins, 22 nets are crossings behind a BUFx12f. The incremental global route took
them down the channels on M5 (100 to 130 um) rather than over the tile on M7, since the band over
the south row keeps M5 and M6 in its channels; at 19 ohm/um and about 45 fF they read about
400 ps at SS. Four more are BUFx2 repair buffers of the ECO in the spine, among them one that drives
three scan-enable buffers 130 to 164 um away (490 ps).

Sign-off
--------

``signoff run signoff/agg_top.toml -j 8 --record`` on top-eco-15 (2 h 21 min, most of it in the static
drop of both rails, computed again, and in the timing audits) gives ``SIGNOFF FAIL agg_top``, 21 passed;
failed: grid and ir (only their stale pending rows: both pass now), drc, clocks; open: routing, lvs,
slack, electrical (summary lines in ``agg_top-eco-15-signoff.txt``, figures in ``signoff.csv``):

================================ ============================== ==============================
Check                            top-eco-13                     top-eco-15
================================ ============================== ==============================
setup at SS                      -1.0 ps, 2 endpoints           -4.6 ps, 15 endpoints
hold at FF                       -2.6 ps, 39 endpoints          -5.4 ps, 6 endpoints
slew over 320 ps at SS           145 pins (609.5 ps)            128 pins (490.4 ps)
grid                             1,267 pins cut off ``VSS``     passes
static drop                      ``VSS`` not computed           1.67% VDD, 1.76% VSS (pass)
DRC beyond stock blocks          none                           M5.AUX.3, 2 (the trunk's jog)
routing markers                  27                             17
shorts in the trace, in LVS      5, 2                           9, 2
port-register skew (limit 50)    passes                         50.01 ps at 1 of 2,727
================================ ============================== ==============================

The project's checks on top-eco-15: ``make layout-checks`` 13 of 13, ``make scan-paths``,
``make four-state-top`` (control outputs known from cycle 7), ``make scan-shift-top`` (40 chains,
72,555 flops), ``make ir-instances`` (worst ``u_tile1`` ``VSS`` 2.541%, excerpt
``agg_top-eco-15-ir.txt``), ``make handoff`` and ``make top-check`` (on top-place-30) pass.
``make flat-timing`` fails: setup -4.65 ps at SS and hold -5.45 ps at FF as in sign-off, and
tile-to-top hold -4.50 ps at FF from ``u_tile5``'s ``ing_credit`` into the credit return, a class
that got no wider margin; the skids' heads now pass (+12.96 ps at SS). ``make top-clocks`` reads the
port registers from -50.0 ps to +33.2 ps of the mean at SS (856 beyond 30 ps), -25.7 ps to +23.6 ps
at FF and -34.8 ps to +27.3 ps at TT (66).

What was not done
-----------------

No second round of repairs ran on the wires of the full route, so the setup, hold and slew misses of
the table are those that the route moved. The crossings' layers in the incremental global route, the
five nets in the tiles' margins and the M5 jog of the clock trunk need changes to the global route
stage, which this ECO does not rerun. The wider pin clearance (``a73d712``) and the lift of buffers
over the south row change the floorplan, placement, tree and global route stages too, and none of
them has been run since.
