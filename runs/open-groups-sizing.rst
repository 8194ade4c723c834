Open-group count
================

``OPEN_GROUPS`` may be 1 to 4 and is set once in the tile RTL after the first synthesis. The
same RTL was synthesized with both small values by Yosys with ABC onto the LVT slow-corner
library, the tile flattened and nothing else changed:

=============== ============== ======================================
OPEN_GROUPS     Mapped cells   Carry alone (cells, reg-to-reg slack)
=============== ============== ======================================
1               29,037         4,945, +196 ps
2               32,200         8,419, +164 ps
4               not run        15,593, +16 ps
=============== ============== ======================================

The flow's synthesis of the tile at 2 gives 34,819 cells without buffers, so neither value comes
near the 26,000-cell estimate, which counted about 6,100 registers where the tile has 7,440.

The value stays at 2. With one open group, a block that mixes two keys leaves at least one group,
so the peak workload could either mix keys in its blocks or stay under one group a block, not
both, and the requirement asks for both. Two groups fold a mix of two keys in random order, with
an extra key in one block of four, at 0.56 groups a block (tile bench, workload run). Four groups
would also leave the carry loop with almost no margin.
