r15: the revision's ECO stage on the signed-off base
====================================================

r15 ran ``make eco`` (flow/eco.tcl of commit ba6b4dc) on r14's filled
database. The stage synthesized the patched RTL, found the channel word of
each of the 48 bits at the one net that every path from the two channel
buffers passes (checked by truth table against the revision's function),
and added 152 cells: the flag flop ``u_channel_input.read_halve_q`` on the
clock leaf ``clknet_leaf_67_clk_tap_regs`` at position 397 of 723 in scan
chain 4, six gates of its next state and 145 lane cells. No base cell was
removed, resized or moved. 1,784 spacers in a 10 um window beside the
channel buffers were taken out for the new cells.

On a trial copy of r13's route the same stage had routed clean (0
violations after two iterations). On r14's database the detailed route
first stopped with DRT-1231 on the scan-enable pin of an untouched flop::

   [ERROR DRT-1231] Pin u_decode_core.engine2_kind\[0\]$_DFF_P_/SE does not have access point

The stage now removes that net's wires and routes again. The second attempt
fell from 1,024 violations to 377 after five iterations and stayed there to
the router's 64th iteration, mostly shorts and end-of-line rules on M2 to
M5. The stage wrote its results and then stopped with an error, so make dated
them back and the revision was not signed off.

Of the 377 violations, 223 lie inside the window of the new cells, 4.8 to
13.8 um in x and 78.6 to 88.3 um in y (counted from the router's report,
build/eco/reports/eco_drc.rpt, by location). The picture
``r15_eco_cells.png`` (scripts/eco_picture.tcl on the database that r15
wrote, routing hidden) shows the new cells in green and the flag flop in
yellow: the legalizer put the lane cells as near the centroid of their pins
as it could, so they fill the free sites of the middle of the window and
leave its edges free.

``signoff run signoff/bratsk_psu_eco.toml --only frozen`` on that database
(a separate output folder) counted 152 cells added and none removed,
resized or moved, and 367 nets rerouted. It failed only because four
``except`` names matched no change: added cells break none of the kept
items, and fill is not compared, so only the flag flop (a new sink of the
clock tree) needs an entry.

The scan-enable net that was routed again spans the whole block, so the
second attempt rerouted far more than the ECO's own nets. A likely next step
is to route every net again on the guides, as the base's route ECO does,
and to check the spacer count that sign-off's frozen table allows.
