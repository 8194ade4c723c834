Tile placement and the adder map
================================

The first synthesis of the tile (``OPEN_GROUPS`` = 2, slow corner, LVT then SLVT, DFFHQx4
barred) used the platform's adder map. Placed at 52% utilization, the tile missed setup.

::

   worst slack max -200.8
   worst slack min -11.3

The worst paths ran from ``u_reduce.piece_operand`` and ``u_carry.group_entry`` into
``u_carry.group_entry``: the carry's 32-bit adds had been mapped to a ripple chain of FAx1 and
HAxp5 cells, while the RTL writes them as prefix adders behind a one-hot select.

The second run left ``ADDER_MAP_FILE`` empty and passed ``-noabc`` to synthesis, so that the
RTL's adder structure survives into the netlist. Nothing else changed.

==================================== ================== ==================
Figure                               Stock adder map    Empty map, -noabc
==================================== ================== ==================
cells (without buffers)              38,336 (34,948)    38,803 (34,819)
flip-flops / clock gates             7,440 / 59         7,440 / 59
cell area at synthesis               5,412 um2          5,572 um2
SLVT share at synthesis              11.9%              15.2%
placed WNS / TNS                     -200.8 / -57,902   +83.3 / 0 ps
placed hold                          -11.3 ps           -11.4 ps
==================================== ================== ==================

The second setting is kept: 284 ps of slack for 3% of area. The placed tile is 120.85 x
101.25 um, 37,505 cells and 1,472 taps, SLVT 8.8% of cells, utilization 51.9%. The worst
remaining path is the carry loop (``u_carry.group_entry[120]`` to ``group_entry[84]``, +83.3 ps):
the key flop drives 11 loads, the compare takes 63 ps, hit and candidate logic about 270 ps and
the update mux 55 ps. Next come the FIFO read select into sort stage S1 (+88.8 ps).

The hold miss is on ``ing_data`` into the I0 registers with the -20 ps minimum input budget,
before any hold repair. Both runs were made from the working tree before the tile RTL was
first committed (``bbf0026``) and the flow with it (``c0341c3``); the ingress, sort and reduce
units could still change after them, so the figures are those of that tree, not of a commit.
