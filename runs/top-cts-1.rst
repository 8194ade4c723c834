Top clock tree and first global routes
======================================

The top was placed again on the routed tile's views (run place-7: WNS +2.2 ps, TNS 0, hold
+23.7 ps, 31,811 cells) and taken through its own scan chains and clock tree. Global routing did
not converge, so the top has no routed database yet.

Views and placement
-------------------

The routed tile's views carry a real clock-tree path (170 to 252 ps at SS), and OpenSTA already
moves an ideal clock to the tile's registers by it. A first try that also gave the tile clock
pins that latency counted it twice (worst path ``scan_in[31]`` to ``u_tile7/scan_in[3]``,
-137.5 ps). Global placement diverged twice once its overflow fell below about 0.2 (wire length
1.03e6 to 2.4e6 um and 10,850 buffers added), so it now stops at an overflow of 0.25, and the
port buffers are set straight above their pins.

Clock tree
----------

The stock tree left 171 to 178 ps of skew. Each stream's retime A bank and each output head bank
sits behind one clock gate but spans the whole die, and the tree under such a gate spread 80 to
160 ps; hold repair then stopped at its buffer limit (RSZ-0060). Three changes balanced it: a gate
whose bank spans more than 70 um is copied for each 70 um stretch (76 copies), delay buffers go
ahead of each gate, root leaf or tile clock pin whose mean arrival falls short (203 buffers), and
the pin band at the foot of the spine has 32 rows instead of 16 (it was 77 to 86% full).

========================================== =============== =============== ===============
Figure, run cts-6                          SS              TT              FF
========================================== =============== =============== ===============
mean arrival at the top's registers        623 ps          470 ps          384 ps
skew over 11,763 registers                 58.9 ps         41.6 ps         36.1 ps
port registers against their mean          -12.4..+21.0    -9.5..+14.7     -7.7..+15.1
tile registers against the top's mean      +9.6..+22.5     +5..+17         +5..+17
========================================== =============== =============== ===============

After repair at SS and FF (7,568 hold buffers, 41,800 cells) two kinds of miss remain::

   setup -103.1 ps  egr_ready -> output head hold -> clock-gate enables along the edge
   setup -20..-32   stream tail gate enables
   hold  -5.9 ps    u_tile1 ing_credit -> credit return register

The first is structural: ``egr_ready`` arrives 500 ps into the cycle and must reach the enable
of every output head gate copy across the die before the gates' own early clock. Holding the
head registers through their data path, with the bank's gate enabled from registered state only,
removes the clock-gating check from that path; that is an RTL change of the output buffer.

The run also gave ``scan_in`` and ``scan_out`` ten periods in the 1 ns modes, since the chains
carry data only while shifting at 10 ns. Such an exception inside one clock needs a proof or a
bench assertion, which does not exist yet, so it is not part of the committed constraints.

Global route
------------

A trial with one overflow iteration left 463,350 overflows (M3 119,688, M5 144,985, M7 157,490),
and 1,666 pin nets had guides below M7 over the south row. The congestion map shows two causes.
M7 over the south row has no capacity in the gcells beside the M7 straps once the 0.25 adjustment
applies, so the pin nets overflow or drop to M3 and M5. The spine runs short of horizontal
capacity once the clock nets' double spacing (2,009 clock nets) and the hold buffers are in, and
the gather spills over the tiles. A second trial was stopped after 17 minutes, still adding
overflow iterations.

The next runs set the M7 adjustment to 0 over the south row, keep the double-spacing rule on the
clock trunks only, and derive the spine height again with the clock nets counted.
