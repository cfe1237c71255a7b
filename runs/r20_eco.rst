r20: the revision's ECO on r18's routed base
============================================

r20 is the reworked ECO stage on r18's routed database before fill
(``5_4_route_eco.odb``), in a working folder whose base results are r18's.
The placement session ran from commit e5ed557 by ``make eco``, with 3
threads, the route sessions with the pinned 12. The first route session
stopped on a pin without an access point, and the stage's answer to that
failed on the instance's escaped name (fixed in the next commit), so the
second route session was started by hand from a database in which that
pin's net had lost its wires, as the stage does. ``make eco`` then ran the
routing check and the final stage.

Placement
---------

The placement repeated r19's on this database::

   eco: u_channel_input.read_halve_q$_DFFE_PP_ on clock leaf clknet_leaf_67_clk_tap_regs (10 pins), scan input from _04340_, QN to the scan input of u_channel_input.read_select$_DFFE_PP_
   eco: u_channel_input.read_halve_q$_DFFE_PP_ is flop 397 of 723 in scan chain 4
   eco: 152 cells added: the flop, 6 next-state gates and 145 lane cells
   eco: targets settled after 13 passes, last step 0.07 um
   eco: new cells placed within (5.1, 35.4) to (33.5, 91.5) um, moved 1.15 um on average and 12.91 um at most from their targets
   eco: 0 new cells within 2.4 um of the core's edge
   eco: 207 nets changed pins (1 clock nets), listed in eco_nets.txt

No base cell was removed, resized or moved. The one clock net whose pins
changed is the flop's leaf.

Route
-----

The first session's pin access passed, and its first iteration reported
at 60% the error of r15 and r17, on the same pin, and stopped at 70%::

   [ERROR DRT-1231] Pin u_decode_core.engine2_kind\[0\]$_DFF_P_/SE does not have access point

The flop sits at (71.6, 74.0) um, 38 um east of the nearest new cell, and
none of its neighbours changed, so the pin access of cells next to new
ones is not the cause. Its net is ``net9976``, a leaf of the scan-enable
tree with 59 pins. r19, on the base's detailed route before the route ECO,
routed past this point without the error, which points to the base's
route ECO, where every net is routed again. In both databases the cells
within 1.6 um of the flop are the same 30 at the same places, and the
pin's stored access point is the same (M1 at (0.225, 0.045) um in the
cell), so the difference lies in the wires around the pin, not in the
placement. We did not find which wire takes the access point away.

The second session started from the placed database with ``net9976``'s
wires removed. It routed the changed nets and that net, and converged in
five iterations, with no antenna violation::

   violations by iteration:   593  251  223  29  0
   pin access 4 min 42 s, detailed route 43 min 55 s, session 49 min 45 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r17 (release 1.0)
     - r20
   * - start
     - r16's filled database
     - r18's routed database before fill
   * - nets given new wires
     - 207, the scan-enable leaf, then every net
     - 207 and the scan-enable leaf
   * - router's own count at the end
     - 586
     - 0
   * - route time
     - 1 hour 43 minutes for the stage
     - 25 minutes to the stop, then 50 minutes

Routing check
-------------

The router's checker, run on r18's routed database before the ECO in a
session that had not routed, reports 905 markers, although the router and
sign-off's routing check count none on that base: 587 end-of-line
keep-outs, 123 metal spacings, 85 end-of-line spacings, 80 corner spacings
and 42 minimum widths, on M1 to M6. On r20's routed database it reports
the same 905, marker for marker, and 12 more. All 12 lie in the box of the
new cells, on M3 and M4, and each names a new net or a net whose pins
changed:

- eight on a 42 x 24 nm M4 piece of ``eco_halve_119_Y`` at (7.19, 87.79)
  um: six end-of-line keep-outs, an end-of-line spacing and a metal
  spacing;
- four corner spacings, three between a new net (``eco_halve_48_Y``,
  ``eco_halve_116_Y``, ``eco_halve_100_Y``) and a neighbour, and one
  between ``_17231_`` and a crossbar net.

The router's own list is empty, so the router does not count them either.
They are of the kinds that the checker reports on the signed-off base, and
whether sign-off's routing check counts them is for the revision's
sign-off to show.

Final stage and the nets against the base
-----------------------------------------

The first final session wrote its results and then crashed with a
segmentation fault in the extraction that followed, with both corners
loaded. The extraction was taken out of the stage, and the channel read
path is timed instead by scripts/stage_slack.tcl on the final database, as
for r16 and r17. The second final session wrote the results, and
scripts/net_changes.py compared every net's wires with r18's final DEF::

   nets in the base: 56513
   nets in the revision: 56665
   nets whose pins changed: 207, of them clock nets: 1 clknet_leaf_67_clk_tap_regs
   nets routed differently from the base: 366
   of them with unchanged pins: 159
   clock nets with unchanged pins routed differently: 60
   nets of the base missing from the revision: 0
   net_changes: 60 clock nets rerouted without a change of pins, 0 nets removed

The comparison stopped the stage, so ``make eco`` ended with an error and
streamed no GDS. Of the 60 clock nets, 5 differ only in the TAPER keyword
of their segments at pins, with the same points, and 55 have segments on
new tracks: the trunk nets, the roots and branches of the bank clocks, the
memory and port taps, delay nets of both trees, and leaves such as
``clknet_leaf_89_clk_tap_regs`` at (26, 133) um, far from the new cells.
The second route session routed the scan-enable leaf ``net9976`` again
from scratch, across the block, and cleared its markers by moving the
wires around it, so we take that net as the cause. Measured from the first
20 points of each clock net's new segments, 39 of the 60 nets come within
5 um of ``net9976``'s new wires, and some of them lie far from every net
whose pins changed (``clk_tap`` 0.9 um from ``net9976`` and 61.9 um from
the nearest changed net, ``clk_memory_tap`` 0.9 and 60.9 um,
``clknet_0_clk_tap_regs`` 0.4 and 38.4 um). The stage's answer to
DRT-1231 therefore costs the kept clock wires, and the change that the
revision needs would leave them alone only if that pin kept its access, or
if the clock nets were held as fixed shapes while the router works.

The 366 nets routed differently are within the goal of 414 that
signoff/bratsk_psu_eco.toml sets on ``nets_rerouted``, against r17's
27,026.

Timing
------

scripts/stage_slack.tcl with extracted parasitics at SS, on r18's and on
r20's final databases::

   r18  channel buffer to eng_rd_data registers         718.4 ps
   r20  channel buffer to eng_rd_data registers         618.2 ps

The halving lanes take 100.2 ps of the path, as in r17, and the path keeps
the 200 ps that the revision needs. The selection stages (L0 to L2) read
the same on both.

Sign-off
--------

``signoff run signoff/bratsk_psu_eco.toml -j 8`` ran by hand on these
results, with the GDS streamed by hand with the stage's KLayout command,
because the final stage had stopped ``make eco`` before its GDS rule. The
working folder has no lock beside it, so ``lock`` was not applicable. It
ended in SIGNOFF PASS with 29 checks passed, ``record`` (17 of 17 against
r17's row) and ``goals`` (8 of 8) included. Sign-off's routing check found
no violation, so it does not count the 12 markers of the routing check
above either.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - r17 (release 1.0)
     - r20
   * - nets rerouted (goal at most 414)
     - 27,026
     - 366
   * - cells added, removed, resized, moved
     - 152, 0, 0, 0
     - 152, 0, 0, 0
   * - router's own count, sign-off's routing check
     - 586 and 0
     - 0 and 0
   * - setup slack, func SS
     - +115.1 ps
     - +113.1 ps
   * - hold slack, FF (both modes)
     - +1.69 ps
     - +0.62 ps
   * - channel read path, SS extracted
     - 618.2 ps
     - 618.2 ps
   * - IR drop, power
     - 2.54%, 94.96 mW
     - 2.54%, 94.96 mW
   * - mutants caught, all and control
     - 96.7% and 95%
     - 100% and 95%
   * - ``rtl`` compare points left to random cycles
     - 8 of 20,983
     - 8 of 20,983

Hold at FF is 1.07 ps thinner than r17's and 0.24 ps thinner than the
base's, in both modes. The stage does not repair hold, and we did not read
the path behind the new worst hold.

Our own checks on r20's final database (``START_INPUT`` the base's scan
database, as ``make eco-signoff`` sets it)::

   reset            PASS  RESET CHECK PASS unknowns=0 codewords=2
   SLVT share       PASS  placed cells 55375 (taps and fill 155481 aside), SLVT 7421 = 13.4%
   utilization      PASS  starting 48.0% (limit 48%), now 51.0%
   clock tree SS    PASS  SS, insertion at most 326.3 ps, skew at most 71.8 ps
   clock tree FF    PASS  FF, insertion at most 227.9 ps, skew at most 58.7 ps
   revision room    PASS  REVISION ROOM PASS
   scan shift       PASS  8 chains, longest 723 flops, 1517 shift cycles
   own checks: 7 of 7 passed, 0 open, logs in build/own_checks/eco

What is left
------------

- The clock nets: hold them as fixed shapes while the router works, or
  keep the access point of ``engine2_kind[0]``'s scan enable so that its
  net needs no new route. Either needs a new route session.
- ``make eco`` and ``make signoff`` from a clean checkout, which r20 did not
  run: its route and its GDS were run by hand.
