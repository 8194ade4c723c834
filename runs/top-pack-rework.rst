Top placement and the egress packs
==================================

The first placement of the top used a provisional 106 x 89 um abstract of the tile (80 ps
setup, 250 ps clock to output), the die of 446.7 x 231.7 um and the first egress merge, in
which each pack consumed part of a tile beat and kept an offset per input. Timing at the slow
corner, ideal clocks, before any timing repair:

=========================== =========== ========= ===========
Endpoint group              Endpoints   Failing   Worst (ps)
=========================== =========== ========= ===========
retime A                    2,128       8         -323
retime B                    2,128       3         -43
tile skid                   4,248       2,048     -1,581
column pack                 20          16        -1,926
column skid                 2,156       2,156     -1,860
stream pack                 10          8         -1,957
output buffer               1,094       1,094     -1,870
=========================== =========== ========= ===========

The worst path ran from ``gen_column[2].u_column_skid.head_valid`` to
``gen_stream[1].u_stream_pack.offset[0]`` through about 40 logic levels: entry counts from slot
valid bits, offsets, the rotation and a one-hot select, whose nets then fanned out to hundreds of
flops across the spine. Placement cannot recover that, and the top's own logic also came out at
37,877 cells against its 30,000-cell ceiling.

The packs were rewritten to take whole beats. Each skid entry stores its beat's entry count, and
a pack takes the priority input's head beat, adding the other input's beat when both fit in four
slots. The decision needs only registered head valid bits, head counts, the downstream accept
and the priority bit. Retime stage B also stores the block inverted, since the kit's flops have
only an inverted output and the pair then needs no inverter per bit.

================================== ============= ============
Synthesis, tiles as black boxes    Partial packs Whole beats
================================== ============= ============
own cells (ORFS)                   37,877        31,050
flip-flops                         11,811        11,763
worst register path, no wires      935 ps        510 ps
================================== ============= ============

Whole beats cost throughput only when beats do not pair: with 3-entry beats on every tile a
stream carries 3 entries a cycle, and with a uniform mix of 1 to 4 entries 3.45. The peak
workload leaves about 0.56 groups a block and the top bench reads 64 rows per cycle. The retime
change was made after the ORFS count above, and a placement with the real tile views is the next
run.
