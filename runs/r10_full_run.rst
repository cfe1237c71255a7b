r10: first full run
===================

r10 takes the placement of the second r09 trial (RTL of commit 77f633d,
51,382 placed cells) through the clock tree, global and detailed routing,
fill and GDS, and runs the whole sign-off on the result. Stages ran on 8 to
12 threads.

Clock tree
----------

The trunk runs from the clock port at (13.64, 2.16) um to the centroid of
the 5,572 registers at (92.84, 69.19) um, where the tree builder starts with
SLVT buffers. The first trial of the stage, on the r09 first-trial placement,
showed why the gated branches need their own step: the tree builder hangs
each clock gate on a separate macro tree, and an x1 gate took 150 ps to drive
a memory's clock pin::

   icg u_survivor_record.g_survivor[0].u_gate.u_icg    CLK 204.6 GCLK 355.0
   icg u_channel_input.g_channel_buffer[1].u_read_gate CLK 219.9 GCLK 375.0
   macro  n=   19 min=274.4 median=297.3 max=381.3

With the memory gates made ICGx4 beside their pins, the gate of the 512-bit
output buffer moved up to the trunk (its sinks came at 370.9 ps against a
median register of 288.4 ps) and 10 delay buffers ahead of early gates, our
clock check (scripts/clock_tree_check.tcl, M5 clock wires, placement
parasitics) gave on the stage's database:

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion (ps)
     - clk skew (ps)
     - survivor memories (ps)
     - dec_* registers (ps)
     - dmp_clk skew (ps)
   * - SS
     - 271.1 to 326.3
     - 55.3
     - 294.6 to 297.2
     - 298.0 to 304.9
     - 20.2
   * - FF
     - 173.2 to 219.7
     - 46.5
     - 186.4 to 192.2
     - 198.1 to 204.9
     - 19.9

Hold repair after the tree inserted 1,655 buffers with a 5 ps margin. With a
15 ps margin the same step had inserted 3,503 and the legalizer could not
place two crossbar port registers (DPL-0036), so the margin stays small here
and the global route stage repairs hold again.

Global route
------------

The route after the tree needed 6 extra iterations and ended with no
overflow (35.05% usage, 35.45% after the repair's incremental route). The
first repair did not converge: with ``scan_en`` free, setup repair chased
747 scan-enable endpoints timed at the functional clock, at -41 ps::

   1650* | ... | -45.656 | -86.4 | -7905.2 | 747 | u_decode_core.u_bank_interface.read_enable...
   1641* | ... | -40.704 | -81.4 | -9131.9 | 747 | u_channel_input.beat_data\[24\]$_DFFE_PP_/SE

Setup is now repaired with the scan controls held low, as in functional
mode, and hold with them free. The repair then found no setup violation,
inserted 897 hold buffers, and the stage ended at +41.4 ps setup and -1.85 ps
hold on global-route parasitics.

Detailed route
--------------

The router did not converge. Its first full run on 12 threads left 37,269
violations after iteration 0 (26 minutes) and 12,604 after iteration 1, and
was at 12,112 after 60% of iteration 2, so we stopped it::

   Viol/Layer          M2     M3     V3     M4
   EOL               1086    259      0    243
   Metal Spacing      259   1008      0    208
   Short             1054    379      6    317
   eolKeepOut        4536    860      0   1166

Almost all violations are M2 end-of-line keep-outs, end-of-line spacing and
shorts at cell pins, where the global route had no overflow (35.45% usage).
To have a layout to sign off, the route was run again on 15 threads with one
iteration only (``ROUTE_END_ITERATION=0``), which left 37,269 violations and
no antenna violation (no antenna repair round was run). Their map, in 10 um
tiles, follows the cell density: the crossbar rows between the bank rows
(up to 994 in a tile), the port strip, the logic north of the survivor
memories, the southwest logic and the survivor channels. The macros and the
sparse rows beside them are clean. The legalizer packs cells with no
padding, and after the tree's 1,655 and the route's 897 hold buffers the
crossbar rows are the densest part of the block. Padding every cell in
legalization was tried next (r11).

Sign-off
--------

``signoff run signoff/bratsk_psu.toml --record`` on the GDS of r10, both
modes (``func`` and ``shift``), every group. The first run failed crossings
only for want of entries; with the handshake synchronizers, the reset
synchronizers and the buffer headers (qualified by the synchronized full
flag) listed, ``--only crossings`` passed. Otherwise:

.. list-table::
   :header-rows: 1

   * - group
     - result
     - figure or first item
   * - lock, placement, size, design, structure, grid, macros, equiv
     - pass
     - 46,259 cells in the synthesized netlist
   * - coverage, bench, gatesim, mutants
     - pass
     - 100% lines and branches, 29 of 30 mutants
   * - parasitics, corners, clocks, constrained, sdc, exceptions
     - pass
     -
   * - rtl
     - pass
     - 8 of 20,980 compare points rest on 20,000 random cycles, the rest proved
   * - power, ir
     - pass
     - 94.75 mW on the workload (76.29 mW in the macros), static drop 2.56%
       (17.9 mV)
   * - slack
     - fail
     - setup +29.1 ps (func, SS); hold -6.4 ps (func, FF, 24 macro
       address pins), -117.1 ps (shift, SS, 57 dmp_clk-to-clk paths)
   * - electrical
     - fail
     - 35 pins over 320 ps of slew at SS (worst 345.5 ps); no port buffer
       on scan_in[0] and scan_in[4]
   * - routing, drc, lvs
     - fail
     - 29,390 router violations; 1,033 deck violations beyond a stock
       block's, among them M4.W.3 and M5.W.3 at the trunk, whose rule
       doubles the width; 1,296 shorts
   * - crossings
     - fail, then pass
     - no entries in the first run; passes with them (``--only crossings``)

The run ended in SIGNOFF FAIL with 22 groups passed. Sign-off's own
``clock_skew_ns`` figure reads 183.9 ps and its clocks group passes; our
clock check, which takes each clock apart at its register and macro clock
pins, reads 59.3 ps at SS. ``--record`` wrote the 14 main figures to
runs/signoff.csv, against which the next run's record check compares.
Every miss stands in signoff/pending. The shift-mode hold misses are real
for the chip's capture cycles too, where both clock ports take the tester's
clock: the flow repairs hold with the functional constraints only, which
cut the paths between ``clk`` and ``dmp_clk``.

Our own checks on the final database (scripts/own_checks.sh):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - reset
     - pass
     - no unknown control output, 2 codewords
   * - SLVT share
     - pass
     - 13.2% of 55,322 cells
   * - utilization
     - miss
     - starting 48.1% (48%), 51.1% after tree and repair
   * - clock tree, SS
     - pass
     - insertion 317.3 ps at most, skew 59.3 ps (extracted)
   * - clock tree, FF
     - pass
     - insertion 216.1 ps at most, skew 50.2 ps (extracted)
   * - revision room
     - pass
     - the halving flag reaches the core header, the survivor context
       and dec_tdata[9]; 313 and 506 um2 free beside the channel buffers
   * - scan shift
     - pass
     - 8 chains, longest 723 flops, 1,517 shift cycles

The channel read path keeps 739.0 ps of setup slack at SS with extracted
parasitics (scripts/stage_slack.tcl), against the 200 ps that R11 asks for.
The selection stages keep 404.5 ps (L0), 369.7 ps (L1) and 645.7 ps (L2).

What follows
------------

- Give the crossbar rows more height and a lower density, then route to
  convergence, judging at iteration 1. Padding every cell in legalization
  was tried in r11 and only moved the trouble into the global route.
- A second hold repair with the shift constraints, and an ECO stage on the
  routed database for the last hold and slew misses.
- Port buffers on the scan inputs after stitching.
- A trunk rule of spacing only, or three times the minimum width, and
  guides that keep the trunk on M6 and M7.
- Round the core up to whole row pairs, so that the start stays at or under
  48%.
- The routed picture, 800 px wide, was taken out of runs/ with the other
  routed pictures under 1,000 px. Its database is gone, so it could not
  be drawn again.
