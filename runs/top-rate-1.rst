Top rate at one group a block
=============================

``make top-rate`` (``scripts/top_rate.sh``) builds the top bench with Verilator and runs three
fixed departure patterns with every stream at full rate, a partner credit turnaround of 3, two open
groups on every tile, the count limit of 65,535 and ``egr_ready`` high. A block that is to leave
*d* groups holds *d* new keys beside the two open keys, or seven new keys and one open key for
*d* = 7. Rows per cycle are read over 4,000 cycles after 300 cycles of warm-up, and every entry is
checked against the model. Run at commit ``a293e0f``:

::

   one_group  rows_per_cycle 64.000   BENCH PASS
   pattern_a  rows_per_cycle 60.240   BENCH FAIL 1 errors
   pattern_b  rows_per_cycle 61.538   BENCH FAIL 1 errors
   FAIL top rate: below 64 rows per cycle or no BENCH PASS: pattern_a pattern_b

``pattern_a`` repeats the departures 0, 0, 0, 0, 3, 0, 4, 0, 0, 0, 7, 1, 1, 0, 0, 0 on every tile at
the same position (16 groups in 16 blocks), and ``pattern_b`` the departures 0, 0, 0, 0, 1, 0, 0, 0,
7, 2, 0, 0, 5, 0, 0, 0 with tile *k* starting at position 9, 14, 1, 6, 7, 11, 1 and 4 (15 in 16).
Both keep the tile's rule of at most 4\ *k* + 4 groups in *k* blocks.

The packs take whole beats, the other input's beat only when the two counts fit in 4, and the
tile skids hold 2 beats however few entries they carry. When the four tiles of a stream bring close
to 4 entries a cycle, slots stay empty, the skids fill, the tiles hold, and each held cycle costs
an ingress cycle. With exactly one group in every block (``one_group``, now in the sign-off bench)
every beat carries one entry, every pair of beats fits, and the top reads 64.000.

Full rate for data that averages one group a block needs packs that split beats and buffers
sized in entries. The per-tile excess over one group a block reaches 7 groups in pattern A and 9 in
pattern B, so about that many entries a tile would have to wait at the top. Such a change enlarges
the egress path against a top whose own logic already stands at 29,696 of its 30,000-cell ceiling,
and was not made. The miss stands in ``signoff/pending`` (``agg_top_rate``), the Interface gives
the condition that the top meets, and the review table lists it as W5.
