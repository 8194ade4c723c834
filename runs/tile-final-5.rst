Tile hold on its port paths
===========================

Run tile-final-3 missed hold by 5.1 ps at FF on one input port path (``ing_data[167]`` into
``u_ingress.port_block[167]``), where the flow's own extraction read -0.6 ps. Its routed ECO,
which buffered such paths after detailed routing, ended with 425 violations. Runs tile-final-4
and tile-final-5 move that buffering ahead of detailed routing instead. Both start from the
clock-tree database of tile-final-3 (flow of commit ``d646318`` for tile-final-5).

Global route
------------

After the global-route repair, each input port path within ``PORT_HOLD_MARGIN`` (15 ps) of hold
gets one BUFx2 at its register's data pin, 129 paths in this tile. Tile-final-4 added them after
the flow's hold repair. Legalisation then moved cells by up to 4.3 um and left register paths in
the ingress entries at -2.7 ps (``port_block[223]`` to ``g_entry[5].stored[223]``), so it was
stopped in detailed routing. Tile-final-5 adds the port buffers ahead of the hold repair and
repairs hold once more after legalisation:

================================ ==================== ====================
Figure                           tile-final-4         tile-final-5
================================ ==================== ====================
port path buffers                129                  129
hold buffers, first round        40                   40
hold buffers after legalisation  -                    55
setup, hold at global route      +3.5, -2.7 ps        +3.5, +5.0 ps
================================ ==================== ====================

Final
-----

Detailed routing ended with no violation (558,284 vias), and the repair stage swapped 75 cells to
their SLVT twins. The final stage reads +18.0 ps setup and +1.3 ps hold, with 40,892 cells and
an SLVT share of 9.0%.

``signoff run signoff/agg_tile.toml -j 4`` then passed every check, with setup +18.0 ps and hold
+1.3 ps (worst at FF), and failed only on the pending row for the tile's hold, which held nothing
any more. With that row removed the run is repeated with ``--record``; its summary is in
``agg_tile-final-5-signoff.txt``.

The abstract LEF of tile-final-5 is identical to that of tile-final-3. The top of run
top-route-3 was placed and routed on the views of tile-final-3 and takes those of tile-final-5
from its final stage on (record ``top-first-pass.rst``).
