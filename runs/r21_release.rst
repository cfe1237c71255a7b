r21: closing run of release 1.1
===============================

r21 rebuilt the base from a fresh clone and ran the revision's ECO stage on
the routed base in the same folder, with the lock beside it. It was not
one ``make signoff`` from a clean checkout of one commit:

- The clone was made of commit 2be5c94 into an empty folder, and ``make
  base-signoff NUM_CORES=10`` built the base from synthesis to GDS, ran
  the sign-off command and our own checks (13:19 to 18:10).
- While the base's route ECO ran, the folder was moved on to commits that
  change only the revision's stage and the documents: the patch reads the
  macros from their Liberty views (e401c7e), and the route holds the clock
  nets (4cfd553, 8743a03). No base stage's stamp changed.
- ``make eco NUM_CORES=4`` then ran the revision's stage, the first time
  beside the base's sign-off run. Its route crashed as it ended (below),
  the stage was fixed in 8743a03, and ``make eco`` ran again from its route.

The machine was slower than in r16 and r18: the detailed route of 12
threads took 89 minutes (r16 53, r18 76) and the route ECO 95 (r16 53),
with nothing else running during the route ECO.

Base
----

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 13:27
     - 8
   * - floorplan, macros, pins, taps, grid
     - 13:28
     - 1
   * - global placement, scan chains, repair, detailed placement
     - 13:39
     - 11
   * - clock tree, shift-mode hold
     - 13:52
     - 13
   * - global route with repair
     - 14:12
     - 20
   * - detailed route
     - 15:40
     - 89
   * - shift-mode hold on the routed wires
     - 15:43
     - 3
   * - route ECO (repair and second route)
     - 17:18
     - 95
   * - fill, final database, GDS
     - 17:19
     - 1
   * - sign-off run (``-j 10``, beside the revision's placement and route)
     - 18:03
     - 44
   * - own checks
     - 18:10
     - 7

The base took 4 hours 51 minutes. Both detailed routes went through r16's
counts::

   detailed route:  24,200  5,291  4,278  158  1  0
   route ECO:       24,321  5,109  4,284  162  4  3  3  0

``signoff run signoff/bratsk_psu.toml -j 10`` ended in SIGNOFF PASS with
29 checks passed, ``lock`` and ``record`` (16 of 16) included. Its figures
repeat r16 and r18: setup +113.1 ps at func SS, hold +0.86 ps at FF,
94.95 mW, 52,428 synthesized cells, die 25,884 um². Our own checks passed
7 of 7: SLVT 13.4% of 55,223 placed cells, 48.0% at the start, clock tree
SS 326.3 and 71.7 ps, FF 227.7 and 58.4 ps, 8 chains in 1,517 shift
cycles.

Revision: placement
-------------------

The placement repeated r20's, cell for cell::

   eco: 152 cells added: the flop, 6 next-state gates and 145 lane cells
   eco: targets settled after 13 passes, last step 0.07 um
   eco: new cells placed within (5.1, 35.4) to (33.5, 91.5) um, moved 1.15 um on average and 12.91 um at most from their targets
   eco: 0 new cells within 2.4 um of the core's edge
   eco: 207 nets changed pins (1 clock nets), listed in eco_nets.txt

Revision: route with the clock nets held
----------------------------------------

In r20 the second route session moved 55 clock nets while it routed the
scan-enable leaf ``net9976`` again. The router reads every net of the
database and moves the wires of any net that is not special where the nets
that it routes need the tracks. It also writes every such net's wires
back from its own copy when it ends (``io::Writer::updateDb`` in OpenROAD's
router destroys each wire that is not FIXED and writes it again), which
explains the five clock nets of r20 that differed only in their TAPER
keywords. The stage therefore holds each clock net whose pins did not
change as special wiring while the router works (doc/revision.rst): 892
nets, 41,402 shapes, and one clock net without wires, which is held too.

Run 1, at 4fdc6a5:

- Attempt 1 stopped on DRT-1231 at ``u_decode_core.engine2_kind[0]``'s
  scan enable, as in r15, r17 and r20. The router raises it when none of
  a pin's access points lies inside the box of the worker that routes the
  pin (``FlexDRWorker::initNet_term``); the stage removed ``net9976``'s
  wires and wrote the retry database with every clock wire back on its
  net.
- Attempt 2 converged with the clock nets held, in 29 minutes of detailed
  route on 12 threads (r20: 44 minutes without them)::

     violations by iteration:   478  178  163  4  0

  Then the router crashed as it wrote its results: a segmentation fault
  in ``odb::dbITerm::setAccessPoint`` from
  ``io::Writer::updateDbAccessPoints``. Reading that writer in OpenROAD's
  source, not in a debugger: where the router has computed a cell's pin
  access afresh, it writes each of the cell's pins' access points back,
  skipping only pins without a net, while for the block's own pins it
  also skips those on special nets. We take the crash to be a stale
  access point of a held net's pin, which the router does not route.
- Fix (8743a03): before the route, the pins of each held net give up
  their stored access points, so that the router reads none for them and
  writes none back.

Run 2, at 8743a03, repeated run 1's route and ended without the crash.
Attempt 1 stopped on the same pin. Attempt 2 went through the same counts,
478, 178, 163, 4, 0, in 26 minutes of detailed route on 12 threads (1,910
seconds for the session with pin access), found no antenna violation, and
gave the 892 held clock nets their wires back::

   routing violations: 0
   antenna violations: 0 after 0 repair rounds
   clock nets held as special wiring: 892

``make eco`` then ran the routing check and the final stage, streamed the
GDS and exited 0. Run 2 took 67 minutes, from 18:25 to 19:32: the first
route session 16, the second 32, the routing check 17, the final stage and
the GDS 2.

Nets rerouted, before and after
-------------------------------

scripts/net_changes.py compared every net's wires in the revision's final
DEF with the base's::

   nets in the base: 56513
   nets in the revision: 56665
   nets whose pins changed: 207, of them clock nets: 1 clknet_leaf_67_clk_tap_regs
   nets routed differently from the base: 315
   of them with unchanged pins: 108
   clock nets with unchanged pins routed differently: 0
   nets of the base missing from the revision: 0

No clock net but the flag flop's leaf changed, and the 108 neighbours
include the scan-enable leaf ``net9976`` that the second session routed
again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - r17 (release 1.0)
     - r20
     - r21
   * - start
     - r16's filled database
     - r18's routed database before fill
     - r21's routed database before fill
   * - nets given new wires
     - 207, the scan-enable leaf, then every net
     - 207 and the scan-enable leaf
     - 207 and the scan-enable leaf, 892 clock nets held
   * - router's own count at the end
     - 586
     - 0
     - 0
   * - nets routed differently from the base
     - 27,026 (sign-off's count)
     - 366, of them 159 with unchanged pins
     - 315, of them 108 with unchanged pins
   * - clock nets moved without a change of pins
     - every clock net routed again
     - 60 (55 on new tracks, 5 in TAPER only)
     - 0
   * - route time
     - 1 hour 43 minutes for the stage
     - 25 minutes to the stop, then 50
     - 16 minutes to the stop, then 32
   * - ``make eco``
     - exit 2 after 2 hours 14 minutes
     - stopped; route session by hand
     - exit 0, 67 minutes from the route
   * - channel read path, SS extracted
     - 618.2 ps
     - 618.2 ps
     - 618.2 ps

The goal on ``nets_rerouted`` in signoff/bratsk_psu_eco.toml is at most
414: the 207 nets whose pins changed and one neighbour for each
(doc/revision.rst).

The base's own route ECO (41 repair cells, 80 changed nets) still removes
every wire and routes the design again, 95 minutes of this run, because
``extract_parasitics`` rewrites the routed wires of the session that runs
it. The revision's stage routed 207 changed nets in 48 minutes, the
DRT-1231 stop included, on the same machine. With the extraction in a
session of its own, the same incremental route with held clock nets
should serve the base's route ECO too. It was not tried, because the base
stays as released.

Routing check
-------------

The router's checker, each time in a session that had not routed, reports
905 markers on the base before the ECO and 925 on the revision: 900 in
both by type, layer, box and sources, 5 only on the base and 25 only on
the revision. All 25 lie in the box of the new cells, between (5.8, 84.8)
and (9.8, 90.3) um, on M3 and M4: 15 end-of-line keep-outs, 4 end-of-line
spacings, 4 corner spacings and 2 metal spacings, at new nets
(``eco_halve_15_Y``, ``eco_halve_44_Y``, ``eco_halve_100_Y``) and at
neighbours that the router moved (``net7830``, ``net7832``, ``net7957``,
two bank words). The router's own count is 0, and r20's 12 such markers
were not counted by sign-off's routing check either. The list is a report
for review and does not stop the stage.

Timing
------

scripts/stage_slack.tcl with extracted parasitics at SS on the revision's
final database::

   L0: comparisons (c+3)                           379.7 ps
   L1: ranks and metrics (c+4)                     401.1 ps
   L2: decision port registers (c+5)               677.1 ps
   channel buffer to eng_rd_data registers         618.2 ps

The channel read path keeps r17's and r20's 618.2 ps, against the base's
718.4 ps and the 200 ps that the revision needs.

Sign-off
--------

``make eco-signoff NUM_CORES=7`` ran ``signoff run
signoff/bratsk_psu_eco.toml -j 7`` and our own checks on the revision, and
``signoff run signoff/bratsk_psu_eco.toml --release -j 6`` ran beside it
with a folder of its own. Both ended in SIGNOFF PASS with 30 checks
passed, ``lock``, ``frozen``, ``record`` (17 of 17 against r17's row) and
``goals`` included. The base's ``--release`` run, on 3 threads beside the
revision's stage, ended in SIGNOFF PASS with 29 checks.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - r20 (by hand)
     - r21
   * - nets rerouted (goal at most 414)
     - 366
     - 315
   * - cells added, removed, resized, moved
     - 152, 0, 0, 0
     - 152, 0, 0, 0
   * - setup slack, func SS
     - +113.1 ps
     - +113.1 ps
   * - hold slack, FF (both modes)
     - +0.62 ps
     - +0.86 ps
   * - hold slack, shift SS
     - +13.9 ps
     - +13.0 ps
   * - IR drop, power
     - 2.54%, 94.96 mW
     - 2.54%, 94.96 mW
   * - mutants caught, all and control
     - 100% and 95%
     - 100% and 95%

Hold at FF reads the base's +0.86 ps again, where r20, whose route moved
clock nets, read +0.62 ps. Our own checks passed 7 of 7 on the revision: SLVT 13.4% of 55,375 placed
cells, clock tree SS 326.3 and 71.5 ps, FF 227.7 and 58.2 ps, and the scan
shift through 8 chains, the longest 723 flops, in 1,517 shift cycles.
``make eco-signoff`` exited 0 at 20:37.

The revision's routed picture is runs/r21_eco_routed.png (1,199 px). Its
new cells and their nets are placed as in r20 (runs/r20_eco_cells.png).
