Assertions after a shift
========================

The benches' scan run (``+test=scan``) opens groups at full rate, shifts for 100 cycles at the 10 ns
period with random ``scan_in``, gives one slow cycle and four capture pulses, and resets for the
minimum length. At commit ``2adf8d7``, which adds the run, it fails at the tile and at the top on the
first assertion that the shifted state breaks (tile, ``signoff run --only bench``):

::

   FAIL  bench        14 of 15 items passed, 55 s
           fail run/test=scan,seed=1: %Error: agg_carry.sv:453: Assertion failed in
           agg_tile_tb.dut.u_carry.g_group_check[0].group_below_limit: 'assert' failed.

The assertions were disabled by their module's reset alone. A flag per module, cleared while
``scan_en`` is high and set by the module's reset, would have mended them in the RTL, but the tile's
netlist moves with any edit to its RTL files. Three syntheses of the tile by the flow's own
synthesis (``make synth``), with the same settings:

=========================================== ============ ====================
RTL                                         Cells        Cell area (um2)
=========================================== ============ ====================
as committed                                38,801       5,572
assertions removed from the tile's modules  38,856       not read
a flag register per module                  39,153       5,607
=========================================== ============ ====================

The floorplan sizes the tile from the synthesized area, so the flag would have grown the outline
by about 0.6%, past the 13,100 um2 goal. A copy of the committed RTL in another folder gave the
same netlist as the committed one, cell for cell, so the change comes from the edit and not from
the path. A ``bind`` of a control module into the block was refused by sign-off's design check
(``bench/inside``).

The control therefore sits in the benches: ``tb/agg_assertion_control.sv`` turns every assertion
off at an edge at which ``scan_en`` is high and on again at the first edge after ``rst_n`` returns
high, and each bench instantiates it beside the block. With it, ``signoff run --only design,bench``
passes both levels (tile 15 of 15 items, top 13 of 13), the scan runs included, and
``--only coverage,mutants`` passes both, with the survivors W3 (tile) and W2 (top) of the review
table.

At RTL the scan chains are not stitched, so a shift clocks each bank's own next state through its
open gate rather than shifted data, and only ``group_below_limit`` was seen to fire. The scan run
was also run on a netlist written from the tile's clock-tree database with its chains stitched,
where it passes from three random starts.
