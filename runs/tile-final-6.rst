Tile rebuild, tile-final-6
==========================

The build folder of the earlier runs was not kept, so the tile was built again from its sources by
``make gds views LEVEL=agg_tile`` on 8 threads (sources ``a293e0f``, where the tile's RTL, constraints
and flow scripts are those of ``5649271``). Synthesis gives 38,801 cells as before. The detailed route
took 1 h 52 min:

::

   [INFO DRT-0199]   Number of violations = 21335.
   [INFO DRT-0267] cpu time = 02:53:33, elapsed time = 00:22:58, memory = 14290.46 (MB), peak = 15965.80 (MB)
   [INFO DRT-0199]   Number of violations = 4026.
   [INFO DRT-0267] cpu time = 04:07:04, elapsed time = 00:32:54, memory = 15160.53 (MB), peak = 17448.96 (MB)
   [INFO DRT-0199]   Number of violations = 3299.
   [INFO DRT-0199]   Number of violations = 138.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The final stage reads +18.0 ps of setup and +1.3 ps of hold, with 40,892 cells on the outline of
125.118 x 104.49 um, as tile-final-5 did. The views were written one corner a session.

Its whole sign-off run with ``--record`` (``agg_tile-final-6-signoff.txt``, 26 minutes on 6 jobs)
gives ``SIGNOFF PASS agg_tile`` with 27 checks passed, the bench's new ``scan`` run among its 15
items. The figures it wrote to ``signoff.csv`` are those that tile-final-5 had written, value for value
(setup +18.0 ps, hold +1.3 ps, 6,482.1 um2 of cells, 17.968 mW), so the file did not change.

=========================== ============== ==============
Figure                      tile-final-5   tile-final-6
=========================== ============== ==============
cells at synthesis          38,801         38,801
cells routed                40,892         40,892
setup, hold (ps)            +18.0, +1.3    +18.0, +1.3
sign-off                    PASS (27)      PASS (27)
=========================== ============== ==============
