r02 to r04: list size and the second floorplan
===============================================

The list size is set to the value from 12 to 16 whose placed cell count
comes nearest the planned 50,000. We synthesized the RTL at every list size
and placed 12, 13 and 16 (r01 to r03), all with the same flow settings.

Cell counts
-----------

Synthesis is that of the flow (slow corner, LVT and SLVT). Buffers are those
that ABC inserts. The flow removes them before placement and buffers the
placed nets itself. Placed counts are before the clock tree, taps aside.

.. list-table::
   :header-rows: 1

   * - list size
     - synthesized cells
     - buffers
     - ties
     - flops
     - cell area (um²)
     - SLVT
     - placed cells
     - taps
   * - 12
     - 45,038
     - 5,282
     - 1
     - 4,948
     - 5,568
     - 19.2%
     - 44,587
     - 1,745
   * - 13
     - 50,889
     - 6,035
     - 1
     - 5,317
     - 6,279
     - 21.6%
     - 50,435
     - 2,006
   * - 14
     - 57,228
     - 6,786
     - 1
     - 5,696
     - 7,048
     - 21.8%
     - not placed
     -
   * - 15
     - 63,741
     - 7,509
     - 1
     - 6,085
     - 7,792
     - 18.2%
     - not placed
     -
   * - 16
     - 78,162
     - 9,570
     - 1
     - 6,531
     - 9,476
     - 19.5%
     - 77,314
     - 2,727

The placed count stays within 1.1% below the synthesized one at every list
size that was placed, so 14 and 15 would place near 56,600 and 63,000. The
clock tree and hold repair will add to every count. At a list size of 13 the
count is 50,435 before the tree, and 12 stays about 5,000 below the plan
even with the tree. A list size of 13 comes nearest 50,000. These counts
rest on the RTL of the time of the runs and move with it. The RTL of r05 is
already smaller at 16 paths: 72,979 cells (8,709 buffers, one tie, 6,548
flops, 25 clock gates, 8,824 um², 21.9% SLVT), of which 71,842 were placed.
The trials at 12 and 13 must be repeated once the RTL settles.

Second floorplan at 13 paths
----------------------------

With 13 banks the north row holds seven and the south row six. The first
floorplan (r02) held both rows to the west edge of the survivor memories,
although the north row lies above them. The north row then had 13.7 um to
spare, too little for a column of cell rows with taps, so the pin channels
were widened to 6.7 um and the south row ended 15.3 um short of the
memories, in a gap without rows. The placer had to raise its density::

   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.8600.

The floorplan check also found the lone seventh bank facing the back of its
neighbour across its channel. The macro stage now limits each row by what
lies beside it (the memories for the south row, the core edge for the north
row), turns a lone bank east into a channel of its own, and puts the spare
width into a column of cell rows west of the channel buffers. The check
accepts one lone bank in a row with an odd number of banks. In r04 the same
RTL placed with 4.0 um pin channels and a 26.08 um column.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r04
   * - pin channels (um)
     - 6.70
     - 4.00
   * - column west of the channel buffers (um)
     - 0
     - 26.08
   * - placement density set by the placer
     - 0.86
     - 0.74
   * - functional setup slack, placed (ps)
     - +94.3
     - +133.5
   * - placed cells (taps aside)
     - 50,325
     - 50,435

``r04_list13_placed.png`` shows r04. The engine pins run along the north
edge, the demapper enters on the west edge between the bank rows, the
decoded bits leave on the east edge above the survivor memories, and the
clock and test pins sit at the west end of the south edge.

Worst paths
-----------

At placement every run meets functional setup, and the worst paths all
cross the selection unit:

- r04, +133.5 ps: the comparison registers (cycle c+3) through the rank
  count, the rank select of the candidate metrics (an OR4 with a fanout of
  15, then 21 loads) and a five-bit ripple subtraction into
  ``l2_metric``. The ripple takes about 220 ps of the path.
- r03, +82.7 ps: ``l2_count`` through the decode of ranks into slot selects,
  which drives 21 to 43 loads through three buffer levels, into the parity
  registers and the pointer table rows.
- r01 after global route, -167.0 ps: the same decode into the crossbar
  selects of core 3, which lost 396 ps on one long routed net.

Not checked
-----------

Nothing beyond placement was run here. Hold, the clock tree, routed overflow
and DRC are open, and list sizes 14 and 15 were not placed.
