Top: the first routed port row design
=====================================

top-route-10 is the first detailed route of the top with its port row to end. It routes the
global route of top-grt-23 (sources of ``ff55020``, record ``top-detailed-route.rst``) on
14 threads with ``TOP_ROUTE_ITERATIONS`` at 9 (``992d69f``) and ends with 14 violations. The
scripted ECO did not get through its first repair on that database, so the final stage, the GDS
and the sign-off run were made on the route as it stands. Every figure below is from that
database, with tile-final-5 in each tile.

Route
-----

The router's rounds are listed in ``top-detailed-route.rst``. Its tenth round, on stubborn tiles,
needed 47.7 GB on 14 threads and ran through only because 40 GB of swap space had been added to
the machine while it ran. The 14 left are 11 shorts and 3 spacings on M3 between signal wires and
the supply via stacks under the M7 straps, most at x = 207 and 243 um in the spine's lower half.

ECO
---

top-eco-1 runs ``scripts/top_eco.tcl`` on the routed database. Read on extracted wires before any
change, the route misses setup by 85.8 ps at SS and hold by 72.2 ps (TNS -2,074 ps).
repair_design found 1,043 slew violations and put in 1,064 buffers; the incremental global route
that closes its changes then worked in one thread for 25 minutes without an end (a stack trace
showed FastRoute's maze routing inside ``updateDirtyRoutes``), and the run was stopped. The
global route stage closes its own incremental routes with ``-allow_congestion``; the ECO's two
closes do not. A trial with that option (top-eco-2, trial script) stopped at the same place for
40 minutes and was stopped too. The incremental route reroutes by maze search the nets that the
repair touched, on a router that has loaded no global route of the whole design from the routed
database; the ECO needs another way to route its changes.

Hold on extracted wires
-----------------------

The hold misses of the routed top by path class (worst of SS and FF), read with the ECO's
extraction:

========================================================== ========== ==========
Class                                                      Endpoints  Worst (ps)
========================================================== ========== ==========
``ing_data`` into retime A                                 1,918      -58.6
output buffer into the output register                     502        -64.5
``egr_ready`` into the output register                     84         -30.8
other ingress sideband into retime A                       76         -49.8
tile skid into tile skid                                   44         -9.0
reset pipeline into the output register                    2          -72.2
others                                                     23         -54.9
========================================================== ========== ==========

At global route the same database held hold at +0.9 ps. Each class ends in the port row, whose
clock reaches it later on extracted wires than on the estimates that the tree, the domain balance
and the bulk hold repair read. ``make top-clocks`` on the final database:

========= =============================== ===============================
Corner    Estimated wires                 Extracted (``final.spef``)
========= =============================== ===============================
SS        -35.4 to +40.2 ps, 103 over     -16.7 to +84.5 ps, 1,267 over
FF        -34.3 to +25.2 ps, 208 over     -13.8 to +66.6 ps, 1,378 over
TT        -33.9 to +26.3 ps, 124 over     -14.8 to +73.5 ps, 1,343 over
========= =============================== ===============================

(port registers from the mean of the top's registers; over means beyond 30 ps; 2,733 port
registers). The top's registers moved the other way, from a mean of 740.3 ps to 688.9 ps at SS.
One cause is plain in the hold report: the port row's trunk goes down the west edge from
``clock_port_trunk_1`` (x = 2.0, y = 122.3 um) to ``clock_port_trunk_2`` (y = 6.5 um), a leg of
116 um that takes 97.3 ps at SS, and its leaves take up to 82 ps. The estimates give every clock
wire the resistance of M5.

Final
-----

The final stage (fill, extraction, reports) on the route gives setup -85.8 ps at SS, hold
-72.2 ps, TNS -2,074.0 ps, 55,167 cells, of which 26,861 buffers and 7,622 hold buffers, and
10,190.7 um2 of the top's own cells. The GDS merges the tile's GDS of tile-final-5.

Supply of the port row's lowest rows
------------------------------------

The sign-off grid check finds 1,002 supply pins and shapes on each net cut off from the grid, and
``make ir-instances`` stops on the same fault (``PSM-0069``)::

  [WARNING PSM-0038] Unconnected shape on net VDD at (0.000um, 0.261um) - (543.294um, 0.279um), layer: M1.
  [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (543.294um, 0.009um), layer: M1.

The two lowest rails of the port row (VSS at y = 0 and VDD at y = 0.27 um) and their M2 copies
have no via stack up to the M7 straps, which begin at y = 0.513 um (VSS) and 0.783 um (VDD). The
cells along those rails have a supply pin that reaches no bump.
This has been so since the port row came in; no run before this one reached a grid check of the
port row top.

``scripts/top_floorplan.tcl`` now leaves those two rows out, so the port row starts at
y = 0.54 um, and ``scripts/top_place.tcl`` puts the port buffers and registers from that row up.
top-place-26 places the netlist of top-grt-23 on that floorplan: setup -0.5 ps and hold +19.0 ps
on placement estimates, ``check_power_grid`` finds VDD and VSS each in one piece with no
instance cut off (on the floorplan of top-grt-23 it finds the two rails cut off), and
``make top-check`` passes. That floorplan has not been routed yet.

Project checks
--------------

================ ============================================================================
Check            Result on the final database of top-route-10
================ ============================================================================
layout-checks    13 of 13 pass; widest spine cut 1,400 routed nets over 4,374 tracks (centre)
scan-shift-top   passes: 40 chains, 72,555 flops
four-state-top   passes: control outputs known from cycle 7
scan-paths       fails: scan_in[32] to scan_in[39] each reach the D pin of their chain's end
                 register as well as the first flop's SI
flat-timing      fails: setup -85.76 ps at SS, hold -72.24 ps at SS and -64.45 ps at FF,
                 tile-to-top hold -6.55 ps at FF, 48 unconstrained endpoints in func and capture
                 (the chains' first flops and the top chains' end registers); top-to-tile hold
                 passes
ir-instances     stops with ``PSM-0069`` on the cut-off rails
================ ============================================================================

The scan-paths finding is a fault of the design since the chain-end registers came in at
``92b114e``: the RTL feeds each top chain's end register from its scan_in until the chain is
stitched, and the stitch keeps that D and gives the register's SI the last flop. So in func and
capture the end register takes scan_in through its D, a path that the SDC's false path from
scan_in covers, and in capture the bit that it loads is not timed. The check was last run on
top-route-4, before that change.

Sign-off
--------

``signoff run signoff/agg_top.toml -j 8 --record`` on the final database ran for about 1 h 40 min and
gives ``SIGNOFF FAIL agg_top``; its summary lines are in ``agg_top-route-10-signoff.txt`` and its
figures, the top's first row, in ``signoff.csv``. Twenty checks pass, among them the bench, the
mutants, equivalence, the constraints, the power and the DRC deck (nothing beyond the rules that
stock blocks break, on 341 of the die's 1,705 windows). The rest:

============ ======= ========================================================================
Check        Verdict What fails
============ ======= ========================================================================
slack        open    setup -85.8 ps at SS (119 endpoints), hold -72.2 ps at SS, -64.5 ps at FF
                     (2,572 endpoints)
clocks       open    port-register skew 84.5 ps at SS (532 of 2,727 over 50 ps); clock-pin slew
                     97.5 ps at TT (8 pins over 60 ps)
electrical   open    slew over 320 ps at 2,691 pins at SS (worst 721 ps)
routing      open    the router's 14 violations
lvs          open    2 shorts (VDD and VSS to signal nets)
grid         fail    1,002 pins and shapes of each supply cut off (the port row's lowest rails)
ir           error   VDD and VSS not in one piece, so no drop
crossings    fail    8 unlisted: scan_in[32] to scan_in[39] into their chain ends' D pins
drc, record  fail    the pending rows ``agg_top:drc`` and ``agg_top:record`` had nothing under
                     them and are removed
============ ======= ========================================================================
