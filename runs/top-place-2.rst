Top placement on the real tile outline
======================================

The top was synthesized from commit ``3e45584`` with the tiles as black boxes and placed on the
outline that the placed tile (120.852 x 101.25 um) gives: die 505.332 x 264.330 um, tile pitch
125.28 um, channels 4.428 um, spine 53.73 um. Placement ran with repair at the slow corner and
ideal clocks.

The first timing with the tile's placed views was not usable. Views written from the placed
tile carry the unbuffered clock net as a clock-tree path (1,209 ps at SS, 636 ps at FF), which
contradicts their own ideal-clock arcs, so every tile output looked 1.06 ns early and every
tile input check 1.2 ns late::

   tile -> skid  +1,846 ps   (views as written)
   WNS           -90.6 ps    (re-timed, views as written)

The run that decided the floorplan used a copy of the views with those groups removed. Views
from the routed tile, written after the tree, replace both.

============================ ============ ============ ============
Figure                       Synthesis    Placed, A    Placed, C
============================ ============ ============ ============
cells (without buffers)      26,658       31,996       32,083
                             (24,635)     (24,646)     (24,646)
flops / clock gates          11,763 / 44
area, own logic              5,072 um2    6,471 um2    6,482 um2
SLVT share                   20.2%        0.1%         0.1%
WNS / TNS at SS                           +133.5 / 0   +3.0 / 0 ps
hold at SS                                +37.3 ps     +37.8 ps
============================ ============ ============ ============

Run A timed the tiles by views made from the placed tile in another session; run C by the tile
flow's views without the clock path. The worst paths of C are the tile scan outputs to the
west ``scan_out`` pins, about 440 um of wire after 184 ps of tile clock to output (+3.0 ps
against the 400 ps output budget). The packs have margin: stream pack +160 ps, column pack
+284 ps. Retime B into the tiles has +60 ps of setup.

A global-route trial (adjustment 0.25) showed the spine's horizontal layers carry the gather
(26 gcell overflows in the spine), but the ingress and egress pin nets were routed partly on
M3 and M5 over the south tiles, where the tile abstract blocks them::

   overflow  M3 117,656   M5 111,627   M7 13,871   M2 57   M4 70   M6 16

These nets must stay on M7 over the south row; that is the next change to the top's routing.
