Tile through routing and sign-off
=================================

The tile was taken from placement to GDS in runs 4 to 12 of one build (flow of commit
``312452b``, RTL of ``bbf0026``), at the slow and fast corners with 5% OCV.

Clock tree and scan order
-------------------------

The tree is built from BUFx12 buffers with a BUFx16f root and clock wires estimated on M5. Its
source latency is 277 ps at the flops and 107 ps at the clock-gate pins, so the gate enables
lose about 170 ps of the cycle and are the worst setup endpoints from then on.

The first tree run stitched the four chains by position. Placement had mixed clock gates along
every chain (FIFO entries 6, 2, 7, 5 and 1 of one bit in a row, each behind its own gate), so
most SI links crossed a gate and needed hold buffers. Ordering the flops by clock gate first,
and by position within a gate, cut them by a factor of five.

============================ ====================== =====================
Figure after repair          Chains by position     Chains by clock gate
============================ ====================== =====================
hold buffers                 6,943                  1,303
WNS / hold (ps)              +18.2 / +7.6           +15.2 / +3.5
cell area, utilization       6,909 um2, 59%         6,498 um2, 55%
============================ ====================== =====================

Routing
-------

Global route (adjustment 0.25 on M2 to M6) found no overflow. Use was M2 58.7%, M3 52.1%, M4
28.6%, M5 16.7% and M6 3.2%: the sort layers' crossings fit on M2 to M4, and the 5.4 um straps
leave M5 and M6 far from full. Detailed routing took 44.6 minutes on 8 threads, with
violations falling 22,559, 4,031, 3,208, 146, 8 and 0, for 321,310 um of wire and 556,086 vias.

Sign-off and the post-route fix
-------------------------------

The first sign-off run failed on two items besides the missing record::

   fail setup/func/SS, setup/capture/SS: -0.000869 ns
        u_egress.queue_head[3] QN -> egr_data[245] D, 1 of 14,938 endpoints
   fail slew/{func,shift,capture}/SS: 12 pins over, worst place3741/A 0.3255 ns (limit 0.32)

The path lost 6 ps between global and detailed routing; the slew misses are on one net of the
``scan_en`` tree. A repair that re-routed the changed nets stopped in the router's third
iteration with ``DRT-1231`` on a pin the repair had not touched. The repair that stands is a
scripted stage on the routed database that swaps cells to their SLVT twins, which have the same
footprint and pins, so no wire changes: the cells on every path within 10 ps of setup and the
drivers of every pin within 10 ps of the slew limit, 51 cells.

=========================== =========== ===========
Figure                      Run 8       Run 12
=========================== =========== ===========
setup WNS (func, SS)        -0.9 ps     +14.5 ps
hold (FF)                   +3.5 ps     +3.5 ps
slew pins over the limit    12          0
SLVT share                  8.9%        9.1%
=========================== =========== ===========

The second sign-off run passed every check except ``record``, which needs a run with
``--record``: setup +14.5 ps, hold +3.5 ps, clock latency 226 ps, skew 58 ps, clock slew 34.6 ps
at TT, port skew 37.2 ps, IR drop 2.34 mV (0.33% against the tile's 0.6%, at the workload's
power of 17.51 mW, fed at the tile's M6 pins), DRC 0 beyond the 11,188 stock markers, no
router violation, LVS clean, utilization 55.26%.

Open points
-----------

Utilization is 55.3% against the 52% target, because the outline was sized from the area
before the tree and hold repair; the next floorplan sizes it from the final area. The flow's
own final report showed -0.2 ps of hold on ``ing_data[180]`` where sign-off shows +3.5 ps,
because it reads the constraints before the parasitics and so picks the reference register of
the port budgets on unannotated timing. The IR figure above feeds the tile along its whole M6
straps; the per-instance analysis fed at the top's M7 vias is not built yet.
