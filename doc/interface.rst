Interface
=========

This document defines what is seen at the ports of ``agg_tile`` and ``agg_top`` and in the state that
decides their outputs. A bench that drives the ports and compares the egress content with a model built
from these rules needs nothing else. Times are counted in cycles of ``clk``. Cycle *n* is the interval
after rising edge *n*, so a register loaded at edge *n* drives its output in cycle *n*, and an input
that is stable in cycle *n* is sampled at edge *n* + 1.

Tile ports
----------

=================== ===== ======= ========================================================================
Port                Dir   Width   Meaning
=================== ===== ======= ========================================================================
``clk``             in    1       core clock, 1.0 GHz in ``func`` and ``capture``, 100 MHz in ``shift``
``rst_n``           in    1       synchronous reset, active low
``scan_en``         in    1       scan shift enable, also the test enable of every clock gate
``scan_in``         in    4       scan chain inputs
``scan_out``        out   4       scan chain outputs (tied low before scan insertion)
``ing_valid``       in    1       a block is presented
``ing_cfg``         in    1       the block is a configuration packet
``ing_row_valid``   in    8       row *r* is valid (data blocks only)
``ing_data``        in    256     row *r* at bits 32r+31:32r, key in bits 32r+31:32r+16, value in 32r+15:32r
``ing_credit``      out   1       each cycle high returns one ingress credit
``egr_valid``       out   1       an egress beat is presented
``egr_ready``       in    1       the sink takes the beat
``egr_slot_valid``  out   4       slot *j* holds an entry
``egr_kind``        out   4       slot *j* is a configuration reply (1) or a group (0)
``egr_data``        out   256     slot *j* at bits 64j+63:64j
=================== ===== ======= ========================================================================

Top ports
---------

The top has the ports of eight tiles on the ingress side and two egress streams. Stream *s* (0 to 7)
occupies bit slice *s* of each ingress vector, in the tile's layout. Egress stream *e* (0 or 1) occupies
bits 4e+3:4e of ``egr_slot_valid`` and ``egr_kind``, 12e+11:12e of ``egr_tile`` and 256e+255:256e of
``egr_data``.

=================== ===== ======= ========================================================================
Port                Dir   Width   Meaning
=================== ===== ======= ========================================================================
``clk``             in    1       core clock
``rst_n``           in    1       synchronous reset, active low
``scan_en``         in    1       scan shift enable
``scan_in``         in    40      bits 4k+3:4k feed the chains of tile *k*, bits 39:32 the top's own chains
``scan_out``        out   40      same order as ``scan_in``
``ing_valid``       in    8       per stream, as at the tile
``ing_cfg``         in    8       per stream
``ing_row_valid``   in    64      bits 8s+7:8s for stream *s*
``ing_data``        in    2048    bits 256s+255:256s for stream *s*
``ing_credit``      out   8       per stream
``egr_valid``       out   2       per egress stream
``egr_ready``       in    2       per egress stream
``egr_slot_valid``  out   8       4 slots per stream
``egr_kind``        out   8       4 slots per stream
``egr_tile``        out   24      per slot, the tile that produced the entry, slot *j* of stream *e* in
                                  bits 12e+3j+2:12e+3j
``egr_data``        out   512     4 slots of 64 bits per stream
=================== ===== ======= ========================================================================

Tile *k* serves ingress stream *k*. Egress stream 0 carries the entries of tiles 0, 1, 4 and 5, and
stream 1 those of tiles 2, 3, 6 and 7.

Ingress protocol
----------------

Ingress uses valid and credit. The partner may present a block (``ing_valid`` high for one cycle) only
while it holds a credit, and each block uses one credit. The partner holds no credit after reset. Each
cycle in which ``ing_credit`` is high returns one credit.

The credit count is 9 at both levels, and so is the tile's ingress buffer. A partner must register
``ing_credit`` before using it, so the earliest use of a credit returned in cycle *c* is a block in cycle
*c* + 2. The slowest partner turnaround that keeps full rate is *c* + 3. The credit loop at the top is then
9 cycles long (table below), and 9 credits sustain one block per cycle.

======================================================= ==========
Step of the credit loop at the top                      Cycle
======================================================= ==========
block at the top pins                                   *m*
retime A, retime B (block at the tile pins)             *m* + 2
tile input register I0                                  *m* + 3
read into S1, credit register loaded                    *m* + 4
credit return registers, credit at the top pins         *m* + 6
partner uses the credit (slowest turnaround)            *m* + 9
======================================================= ==========

A configuration packet is a block with ``ing_cfg`` high. It uses a credit like any block.
``ing_row_valid`` is ignored for a packet, and so are rows 1 to 7. ``ing_cfg`` is ignored while
``ing_valid`` is low.

Egress protocol
---------------

Egress uses valid and ready. A beat transfers in a cycle in which ``egr_valid`` and ``egr_ready`` are
both high. While ``egr_valid`` is high and ``egr_ready`` is low, every egress output keeps its value into
the next cycle. ``egr_valid`` can fall only after a transfer.

A beat holds one to four entries in slots 0 upward, and ``egr_slot_valid`` is one of 0001, 0011, 0111 and
1111. The entries of a stream are in order from slot 0 to slot 3 of a beat and from beat to beat. A slot
whose valid bit is low has ``egr_kind`` and ``egr_data`` at zero, and while ``egr_valid`` is low every
egress output is zero.

=========== ============== ============================================================
Bits        Group (kind 0) Configuration reply (kind 1)
=========== ============== ============================================================
63:48       key            opcode (63:56) and tag (55:48) of the packet
47:32       count          status
31:16       sum, 31:16     zero
15:0        sum, 15:0      operand of the packet
=========== ============== ============================================================

At the top, ``egr_tile`` gives the producing tile for each slot, and is zero where the slot is empty. The
entries of one tile keep their order within a stream. The order between entries of different tiles is
free.

Configuration packets
---------------------

A packet carries its opcode in bits 31:24 of row 0, a tag in bits 23:16 and an operand in bits 15:0.

============ ================== ===================================================== =========
Opcode       Name               Effect                                                Status
============ ================== ===================================================== =========
``0x01``     set key mask       the mask becomes the operand for every later block;   0
                                the open groups leave
``0x02``     set count limit    operand 1 to 65,535: the limit becomes the operand    0
                                for every later block, and the open groups leave
``0x02``     set count limit    operand 0: no effect, the old limit is kept           1
``0x03``     flush              the open groups leave                                 0
other        unknown            no effect                                             2
============ ================== ===================================================== =========

After reset the key mask is ``0xFFFF`` and the count limit is 65,535. Each packet is answered by exactly
one reply, which follows every group caused by earlier blocks of the stream and every group that the
packet itself makes leave. The groups that a packet makes leave are taken in order of group index.

Data path
---------

Every rule below is stated for the blocks of one stream taken one at a time in arrival order, which is
how the model computes them. The pipeline gives the same result.

Masking and sort
~~~~~~~~~~~~~~~~

Each key is ANDed with the key mask, and the masked key is the key from then on, also in the groups that
leave. Each row gets the 17-bit sort key {invalid, masked key}, where invalid is the inverse of its
``ing_row_valid`` bit. The rows are ordered by the bitonic network below: six layers, each a set of
compare-exchanges on row pairs (*i*, *l*) with *l* = *i* XOR *j*. An ascending pair swaps its rows when the
sort key of row *i* is strictly greater than that of row *l*, and a descending pair when it is strictly
less. Rows with equal sort keys never swap, and the order of equal keys that results is part of this
definition.

===== ===== ======================================================================
Layer *j*   Direction of pair (*i*, *l*)
===== ===== ======================================================================
1     1     ascending where bit 1 of *i* is 0, else descending
2     2     ascending where bit 2 of *i* is 0, else descending
3     1     ascending where bit 2 of *i* is 0, else descending
4     4     ascending
5     2     ascending
6     1     ascending
===== ===== ======================================================================

Runs and pieces
~~~~~~~~~~~~~~~

After the sort the valid rows come first, in ascending key order. A run is a maximal sequence of valid
rows with equal keys. With the count limit *L*, a run is cut into pieces at every row whose position in
the run (0 upward) is a multiple of *L*, so every piece but the last has exactly *L* rows. A piece of *L*
rows is full. Each piece has a key, a sum of its values and a count of its rows, and the pieces of a
block are taken in row order, which is ascending key order with the full pieces of a run before its last
piece.

Open groups
~~~~~~~~~~~

The tile holds ``OPEN_GROUPS`` open groups (2 in this design), numbered from 0. Each is free or holds a
key, a 32-bit sum and a 16-bit count, and no two hold the same key. Every open group has a count below
*L*. The groups in use are kept in order of last use.

A data block is applied to the open groups in two steps. First, every piece that is not full is matched
against the open groups as they stood at the start of the block. A piece hits the group with its key. A
piece that misses is given a group from a candidate list: the groups that were free at the start of the
block in index order, then the groups that no piece of this block hits, least recently used first. The
first piece that misses (in piece order) gets the first candidate, the second the next, and a piece that
misses after the list is used up gets no group.

Second, the pieces are taken in order, and each causes at most one departure:

============================================ ================================================ ==========================
Piece                                        Effect on the open groups                        Departure
============================================ ================================================ ==========================
full                                         none                                             the piece
hits, counts add to less than *L*            sum and count added into the group               none
hits, counts add to exactly *L*              the group becomes free                           the group with the piece
hits, counts add to more than *L*            the group takes the piece                        the group as it was
misses, free group                           the group takes the piece                        none
misses, group in use                         the group takes the piece                        the group as it was
misses, no group                             none                                             the piece
============================================ ================================================ ==========================

The groups that a block hits or gives to a piece become the most recently used, in piece order, so the
group of the last such piece is the most recent. A block therefore leaves at most 8 groups, and no group
ever leaves with a count above the limit in force. A block without valid rows changes nothing.

A configuration packet that makes the groups leave sends every open group in index order and frees them
all. The count limit changes after those groups have left.

Departures and their order
~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress entries of a tile are the departures of its blocks in block order and, within a block, in
piece order, each packet's reply after the groups that the packet makes leave. A group's key is its
masked key and its sum is the sum of the values of all its rows.

Throughput and latency
----------------------

The tile accepts one block per cycle for as long as the credit loop allows and the egress keeps up. Its
egress carries up to four entries a cycle. With the sink ready in every cycle, the pipeline never holds
while every run of *k* consecutive blocks leaves at most 4\ *k* + 4 groups, so a block of 8 groups costs no
cycle when the next block leaves none. Blocks that leave more than that are held back until the egress
has caught up, and no entry is ever lost.

At the top each egress stream carries up to four entries a cycle for the four tiles that it merges, in
whole tile beats. With that stream's sink ready in every cycle, the top never holds a tile of the stream
while each of its four tiles leaves at most one entry (a group or a reply) in every block. This falls
short of full rate for data that averages one group a block. Where the tiles of a stream bring close to
four entries a cycle in beats that do not fit together, the top holds them, and each cycle of hold costs
an ingress cycle. In fixed 16-block patterns of 16 and 15 groups on every tile, the top takes 60.24 and
61.54 rows a cycle (``make top-rate``).

A block presented in cycle *n* at the tile with no queue ahead of
it gives its first departure at the tile egress in cycle *n* + 13. At the top a block at the ingress pins
in cycle *m* reaches the tile pins in cycle *m* + 2, and an entry at the tile egress in cycle *n* reaches
the top egress pins in cycle *n* + 4 at the earliest.

Peak workload
-------------

The peak workload runs every stream at full rate. Each block has 8 valid rows whose keys are drawn from
``OPEN_GROUPS`` base keys in random order, each base key present at least once. Block *i* of a
stream carries 8 new keys where *i* + 3\ *s* = 32\ *n* + 31, and otherwise replaces one row of a base
key that is present twice by a new key where *i* + *s* = 4\ *n* + 1, with *s* = 0 for the tile and the
stream number at the top. The base keys change
every 256 blocks. The open groups then fold most rows, and the tile emits about 0.6 groups a block on
average, below the one group a block at which the egress would limit throughput. The expected ingress
rate is exactly 8 rows per cycle per tile and 64 at the top.

Reset
-----

``rst_n`` is synchronous and active low, and the partners on both interfaces are reset with the block. A
reset clears every valid bit, the ingress buffer, the open groups, the egress buffers and the credit
state, and restores the key mask and the count limit. The following is seen at the pins when ``rst_n`` is
low in cycles *c* to *c* + *w* - 1 (sampled low at edges *c* + 1 to *c* + *w*).

================================== ============================ ============================
Event                              Tile                         Top
================================== ============================ ============================
``egr_valid`` and ``ing_credit``   low from cycle *c* + 2       low from cycle *c* + 3
are low
first returned credit              cycle *c* + *w* + 2          cycle *c* + *w* + 6
credits after release              9, one a cycle               9 per stream, one a cycle
minimum length *w*                 2 cycles                     3 cycles
================================== ============================ ============================

The minimum length lets every register that can still hold a credit on its way back clear before the
partner leaves reset, and it covers the reset pipeline and the opening edge of every clock gate. Once a
tile has returned its credits, ``ing_credit`` returns one credit for every block that leaves the ingress
buffer, at most one a cycle. From the cycle in which the ports are low until the first returned credit,
no port offers or accepts a transfer. A credit returned
after release can be used in the earliest cycle that the partner allows.

Scan
----

In ``shift`` mode ``clk`` runs at 100 MHz and ``scan_en`` is high. Every register of the design is a scan
register, and each chain runs from ``scan_in`` bit *i* to ``scan_out`` bit *i*. Before the chains are
stitched, ``scan_out[31:0]`` of the top is low and ``scan_out[32+i]`` repeats ``scan_in[32+i]`` one cycle
later, in every mode. One slow cycle must pass
between the last shift edge and the launch pulse of a ``capture`` test. ``scan_en`` is low in ``func`` and
``capture``. After shift or capture the state is undefined until a reset of the minimum length, after
which the block behaves as after power-up.
