Tile bench burst run
====================

The first version of the ``burst`` run sent one to three blocks of 8 new keys back to back
inside folding traffic, and required exactly 8 rows per cycle. It failed on the RTL:

::

   burst window 7.723 rows per cycle
   no credit in cycles 133 to 133

Two consecutive 8-group blocks leave 16 groups, while the egress takes 4 a cycle and the hold
rule keeps the 16-entry queue from overflowing with no drain assumed for the next cycle. The
pipeline then holds for a cycle. Each hold at the tile uses one of the spare credits; at the
top, where the credit loop has no spare, each would cost an ingress cycle.

The wording of the specification at the time ("absorbs bursts of up to 16 departures") did not
match the rule. A cycle model of the hold (queue of 16, threshold 8, drain of 4) over 20,000
random departure sequences found no hold whenever every run of *k* consecutive blocks leaves at
most 4\ *k* + 4 groups, and the interface now states exactly that. A single 8-group block
followed by a block that leaves at most 4 costs no cycle; two in a row may.

The burst run now sends single 8-group blocks within folding traffic and reads 8.000 rows per
cycle; the back-to-back case stays in the same run (20 blocks of 8 new keys under three ready
patterns), where it checks every entry against the model without a rate requirement.
