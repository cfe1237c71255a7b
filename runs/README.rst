Flow runs
=========

The table holds every run that decided something, from the first global
routes of the early RTL (r01 to r09, through placement or global route
only) to the closing runs of both revisions. Each run names its commit or
RTL of the time and its list size. Slack is setup at SS in functional mode,
taken where the run stopped and marked so: from placement or global-route
parasitics (with ideal clocks before the clock tree), after the tree, or as
sign-off reads it on the routed database. The macros have typical views
only and carry the 10% derate, so every slack here is an estimate. Area is the placed standard
cells with the taps. The paragraphs below the table, and the record of each
run, give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 10 10 8 10 8 10

   * - run
     - list size
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um²)
   * - r01
     - 12
     - global route
     - +215.6 placed, -167.0 routed
     - 0 placed, -5734 routed
     - not run
     - 180
     - not run
     - 5,968
   * - r02
     - 13
     - placement
     - +94.3
     - 0
     - not run
     - not run
     - not run
     - 6,695
   * - r03
     - 16
     - placement
     - +82.7
     - 0
     - not run
     - not run
     - not run
     - 10,035
   * - r04
     - 13
     - placement
     - +133.5
     - 0
     - not run
     - not run
     - not run
     - 6,719
   * - r05
     - 16
     - placement
     - +133.2
     - 0
     - not run
     - not run
     - not run
     - 9,334
   * - r06
     - 13
     - placement
     - +136.4
     - 0
     - not run
     - not run
     - not run
     - 6,886
   * - r07
     - 13
     - placement
     - +106.2
     - 0
     - not run
     - not run
     - not run
     - 6,804
   * - r08
     - 13
     - global route
     - -294.9
     - -10,710
     - not run
     - 837
     - not run
     - 6,804
   * - r09, first trial
     - 13
     - global route, 5 iterations
     - +133.4 placed
     - 0 placed
     - not run
     - 5,374
     - not run
     - not measured
   * - r09, second trial
     - 13
     - global route, 5 iterations
     - +137.4 placed
     - 0 placed
     - not run
     - 0
     - not run
     - 7,061
   * - r10
     - 13
     - GDS and sign-off, route of one iteration
     - +29.1 signed off
     - 0
     - -6.4 (func, FF), -117.1 (shift, SS)
     - 0
     - 37,269
     - 7,061 placed
   * - r11
     - 13
     - global route, stopped
     - +16.4 after the tree
     - 0 after the tree
     - +3.2 after the tree
     - not reached 0 after 21 iterations
     - not run
     - 7,061 placed
   * - r12, 75 crossbar rows
     - 13
     - trial global route
     - +15.0 placed, -36.8 routed
     - 0 placed
     - not run
     - 0 after 15 iterations
     - not run
     - 7,041 at the start
   * - r12, 100 crossbar rows
     - 13
     - trial global route, then four trees
     - +167.0 placed, +106.6 routed
     - 0 placed
     - +0.65 after the tree (t4)
     - 0 after 6 iterations
     - not run
     - 7,041 at the start
   * - r13
     - 13
     - GDS and sign-off, converged route
     - +66.6 signed off
     - 0
     - -5.7 (shift, SS, one path); func +1.9 (FF)
     - 0
     - 0
     - 7,385 final
   * - r14
     - 13
     - GDS, SIGNOFF PASS
     - +113.1 signed off
     - 0
     - +0.86 (func and shift, FF)
     - 0
     - 0
     - 7,391 final
   * - r16
     - 13
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +113.1 signed off
     - 0
     - +0.86 (func and shift, FF)
     - 0
     - 0
     - 7,391 final
   * - r17, revision
     - 13
     - ECO on r16, revision's sign-off
     - +115.1 signed off
     - 0
     - +1.69 (func and shift, FF)
     - 0
     - 586 by the router, 0 by sign-off
     - 7,407 final
   * - r18
     - 13
     - ``make signoff`` from a clean checkout of 1.0, SIGNOFF PASS
     - +113.1 signed off
     - 0
     - +0.86 (func and shift, FF)
     - 0
     - 0
     - 7,391 final
   * - r19, revision
     - 13
     - ECO trial on r18's detailed route, stopped in the route
     - not measured
     - not measured
     - not measured
     - 0
     - 621 after the first iteration
     - not measured
   * - r20, revision
     - 13
     - ECO on r18's routed base, sign-off by hand, 55 clock nets moved
     - +113.1 signed off
     - 0
     - +0.62 (FF)
     - 0
     - 0 by the router and by sign-off
     - 7,407 final
   * - r21
     - 13
     - base rebuilt from a fresh clone and signed off, SIGNOFF PASS
     - +113.1 signed off
     - 0
     - +0.86 (func and shift, FF)
     - 0
     - 0
     - 7,391 final
   * - r21, revision
     - 13
     - ECO with the clock nets held, ``make eco`` exit 0, SIGNOFF PASS
     - +113.1 signed off
     - 0
     - +0.86 (func and shift, FF)
     - 0
     - 0 by the router and by sign-off
     - 7,407 final
   * - r22
     - 13
     - base of the mended RTL, signed off but for ``record``
     - +28.4 signed off
     - 0
     - +1.11 (FF)
     - 0
     - 0
     - 7,400 final
   * - r23, first route ECO
     - 13
     - base, sign-off failed on slew (20 pins over)
     - +48.6 signed off
     - 0
     - +0.24 (func and shift, FF)
     - 0
     - 0
     - 7,398 final
   * - r23, second route ECO
     - 13
     - base, sign-off failed on hold (one pin, -0.2 ps)
     - +117.1 signed off
     - 0
     - -0.20 (func and shift, FF)
     - 0
     - 0
     - 7,400 final
   * - r23
     - 13
     - base after the route ECO fixes, SIGNOFF PASS
     - +88.3 signed off
     - 0
     - +4.89 (func and shift, FF)
     - 0
     - 0
     - 7,401 final
   * - r23, revision
     - 13
     - ECO on r23, ``make eco`` exit 0, SIGNOFF PASS
     - +88.3 signed off
     - 0
     - +4.87 (func and shift, FF)
     - 0
     - 0 by the router and by sign-off
     - 7,417 final
   * - r24
     - 13
     - route ECO with the clock split on r23, SIGNOFF PASS, skew 60.6 ps
     - +85.8 signed off
     - 0
     - +3.31 (func and shift, FF)
     - 0
     - 0
     - 7,403 final
   * - r24, revision
     - 13
     - ECO on r24, ``make eco`` exit 0, SIGNOFF PASS
     - +85.8 signed off
     - 0
     - +3.31 (func and shift, FF)
     - 0
     - 0 by the router and by sign-off
     - 7,419 final
   * - r25
     - 13
     - ``make signoff`` of 063d82f from a clean checkout, base SIGNOFF FAIL
     - -44.0 signed off
     - -90.1
     - -3.73 (func and shift, FF)
     - 0
     - 0
     - 7,405 final
   * - r25, route ECO with estimate
     - 13
     - route ECO of 994bb4b on r25, sign-off failed only ``record``
     - +25.5 signed off
     - 0
     - +2.56 (func and shift, FF)
     - 0
     - 0
     - 7,405 final
   * - r26
     - 13
     - clean build on pinned threads, route ECO of 0f0c39f, SIGNOFF PASS
     - +83.3 signed off
     - 0
     - +4.38 (func and shift, FF)
     - 0
     - 0
     - 7,404 final
   * - r26, revision
     - 13
     - ECO on r26, ``make eco`` exit 0, SIGNOFF PASS
     - +83.3 signed off
     - 0
     - +4.38 (func and shift, FF)
     - 0
     - 0 by the router and by sign-off
     - 7,420 final
   * - r28
     - 13
     - ``make signoff`` of 8bf1430 from a clean clone, exit 0, both levels SIGNOFF PASS
     - +83.3 signed off
     - 0
     - +4.38 (func and shift, FF)
     - 0
     - 0
     - 7,404 final, 7,420 revision

r05 is ``make ci-flow`` on the RTL as it stands, at its own list size of 16:
synthesis, placement, the floorplan check and the early sign-off run took
24 minutes on 8 threads. It placed 71,842 cells and 2,485 taps in a core of
197.96 x 152.28 um, the check passed and the early run ended in SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passed.

r06 is ``make ci-flow`` on commit 64004e2, the first with ``LIST_SIZE`` 13
as the RTL's default: 52,353 synthesized cells, 51,958 placed cells and
2,120 taps (scripts/cell_share.tcl), 13.3% of them SLVT, in a core of
176.90 x 136.08 um (die 181.22 x 140.40 um) at 48.4% utilization. The floorplan
check passed, and the early run ended in SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed. The worst setup path
(+136.4 ps) runs from a leaf-LLR input register through the candidate metric
into a comparison register of the selection unit. The picture is
``r06_placed.png``. Its netlist still had the pointer-row defect that the
next commit removed (a variable part-select write that synthesis read as a
write of slot 0 only), so r07 replaces it.

r07 is ``make ci-flow`` on commit 344e6bb: 51,218 synthesized cells, 51,205
placed cells and 2,109 taps, 14.0% SLVT, a core of 176.20 x 135.54 um (die
180.52 x 139.86 um) at 48.4% utilization. The floorplan check and the early
run passed as in r06. The worst setup path (+106.2 ps) runs from the
selection unit's new list count ``l2_count`` through the active-slot mask into
the crossbar selects of core 5, the bypass that serves the permutation wait.
This is the path that lost 396 ps on one detoured net in the global route of
r01, so it is the first candidate for an RTL change. ``make stage-slack``
(scripts/stage_slack.tcl) gives the slack of each selection stage and of the
channel read path, with placement parasitics at SS::

   L0: comparisons (c+3)                           151.0 ps
   L1: ranks and metrics (c+4)                     219.8 ps
   L2: decision port registers (c+5)               369.8 ps
   channel buffer to eng_rd_data registers         533.7 ps

The channel read path keeps more than the 200 ps that the halving logic of
the revision needs. The picture is ``r07_placed.png``.

r08 is the global route of r07. It left 837 overflow along the west edge of
the survivor memories and -294.9 ps of setup before repair, on the same
crossbar-select path (record ``r08_global_route.rst``).

Records:

- ``r01_global_route.rst``: the one global route, the pin channel width that
  the floorplan check holds, and the supply connection of late cells.
- ``r02_list_size.rst``: cell counts from 12 to 16 paths, the list size that
  comes nearest the planned 50,000 placed cells, and the second floorplan
  (r04), with the layout picture ``r04_list13_placed.png``.

r09 judged two floorplan changes with a short global route (5 extra
iterations). Cell rows in the survivor channels alone left 5,374 overflow,
over the west survivor memory and the east end of the bank rows, because the
engine pins along the whole north edge drew the bank read words across the
block. With the engine pins over the bank field only, on M5 and M7, the route
had no overflow (record ``r09_global_route.rst``, picture ``r09_placed.png``).

r10 is the first full run: the placement of the second r09 trial through our
clock tree, global route with repair, a detailed route stopped after one
iteration because it did not converge, fill, GDS and the whole sign-off in
both modes. Its setup is met in every mode and corner; hold, slew, routing,
DRC and LVS are not (record ``r10_full_run.rst``).
From r10 on, the WNS column gives sign-off's worst setup slack with extracted
parasitics and propagated clocks.

r11 tried one site of padding in every legalization against r10's M2 pin
violations. Its global route had not reached zero overflow after 21 extra
iterations (r10: 6), so it was stopped (record ``r11_padding.rst``).

r12 measured the local density by region, made the global route's capacity
model stricter on M2 and M3, and with it chose 100 crossbar rows over 75. It
then built four clock trees on that placement, counting the hold buffers by
endpoint class: branches of their own for the engine port registers and the
memory clock gates, the port registers as one run in the scan chains, and
the dmp_clk root delayed to the clk median took the count from 1,579 to
1,281 and the shift-mode hold before repair from -117.1 to -53.8 ps (record
``r12_floorplan_and_tree.rst``).

runs/signoff.csv holds the main figures of the last whole sign-off run, as
``signoff run signoff/bratsk_psu.toml --record`` writes them (r10).

r13 routed the 100-row placement with tree t5 to GDS. The detailed route
converged in six iterations on 12 threads (24,200, 5,291, 4,278, 158, 1 and
0 violations), against r10's 37,269 and 12,604 after two. Sign-off passed
routing, DRC, LVS, IR drop, power and setup; one shift-mode hold path
(-5.7 ps) and slew on 21 pins at SS and 43 at FF stayed open (record
``r13_detailed_route.rst``, pictures ``r13_units_tree.png`` and
``r13_violations_iter1.png``).

r14 took r13's detailed route through the route ECO with a slew margin and
the scan controls free, and a 9 ps shift-mode hold margin, then fill and
GDS. Sign-off ended in SIGNOFF PASS with 28 checks passed, and our own checks
passed (record ``r14_signoff.rst``).

r15 ran the revision's ECO stage on r14's database. It added 152 cells and
moved none, but its route stalled at 377 violations after the router stopped
on a pin without an access point (record ``r15_eco_trial.rst``).

r16 is ``make signoff`` on a fresh clone of commit 7cf7ec1 in an empty build
folder. It repeated r14 stage by stage, ended in SIGNOFF PASS with our own
checks passing 7 of 7, and took 2 hours 58 minutes (record
``r16_clean_build.rst``). It is the closing run
of the base.

r17 is ``make eco`` on r16's filled database, with the new cells spread
over a window that has eight times their area free. It added 152 cells and
moved none. The router ended at 586 violations both incrementally and with
every net routed again, and the stage stopped with an error after writing
its results. Sign-off's routing check, LVS and DRC found none of them, and
the revision passed every other check (record ``r17_eco.rst``, pictures
``r17_eco_cells.png``).

r18 is ``make signoff`` on a fresh clone of commit c59f0f2 (release 1.0),
with its sign-off run taken at commit 25c5d1c, whose base stages have the
same inputs. It repeated r16 stage by stage and figure by figure, and its
sign-off ended in SIGNOFF PASS, now with the memory models' idle clock
check (record ``r18_release_check.rst``, picture ``r18_routed.png``).

r19 tried the reworked ECO stage on r18's detailed route and was stopped
in the route's second iteration to free the machine for r18. It settled
the placement by connectivity and explains r17's count from the router's
state within a session (record ``r19_eco_trial.rst``).

r20 is the reworked ECO stage on r18's routed database. Its second route
session converged to 0 violations of the router's own count in five
iterations, after the first stopped on the pin of r15 and r17 (record
``r20_eco.rst``).

r21 is the closing run of release 1.1: the base rebuilt from a fresh clone
and signed off, figure for figure as r16 and r18, and the revision's ECO
stage with the clock nets held while the router works, in the same folder
moved on to the stage's fixes (record ``r21_release.rst``).

The routed pictures of r10, r13, r16 and r17, under 1,000 px wide, were
taken out of this folder. The databases of r10 and r13 are gone, so they
could not be drawn again, and r18 rebuilt r16's base.

r22 is the first layout of the mended channel hand-over (commit 18f978f),
``make signoff`` on a fresh clone. Its route ECO stopped twice where the
legalizer found no site for repair cells, and commits 4c227e9 and d578b10
let it legalize with the placed cells free. Its base sign-off failed only
``record``, since the figures had moved, and the machine was replaced
before the run was recorded (record ``r22_handover.rst``).

r23 is the closing run of release 1.2 on a fresh clone of d578b10, on
another machine of the same kind. Its first route ECO left 20 pins over the
slew limit on two nets that ``repair_design`` judges at their drivers, and
commit 83b2d34 buffers such nets. The second missed hold by 0.2 ps at one
memory write pin after the second route, and commit 286f879 repairs hold
to 5 ps. The route ECO ran again after each fix in the same folder, and
the revision's ECO ran on the third (record ``r23_release.rst``).

r24 ran the route ECO again on r23's routed database with the clock split
of commit 520ad79. The net from ``clkbuf_2_1_0`` to the four level-4
buffers of the northwest quadrant had 114 um of wire for loads 30 um apart
and took 36.8 ps to its far load, which took 792 registers to 335.6 ps and
the ``clk`` skew at SS to 91.3 ps. A copy of the driver took two of the
loads, and the skew fell to 60.6 ps at SS and 51.0 ps at FF. Both levels
passed sign-off and our own checks (record ``r24_clock_split.rst``).


r25 is ``make signoff`` on a clean clone of commit 063d82f. Its stages had
the same inputs as r23's, but by the global route the run had parted from
r23 (18 hold buffers against 717), so its layout is its own. Where it
parted is not known: the legalizer's wire length after the clock tree,
0.2 um apart from r23's, differs as much between r26 and r26b, whose
placements are equal. Its route ECO split no clock net, and the skew
read 71.5 ps at SS. Its base missed setup by 44.0 ps through three hold
buffers of the route ECO, and hold by 3.7 ps, so ``make`` stopped before
the revision. Run again on r25's database with a placement estimate for
the nets that its repairs make (commit 994bb4b), the route ECO gave setup
+25.5 ps and hold +2.6 ps (record ``r25_signoff.rst``).

r26 built the base from a clean clone on pinned threads (commit 7305edb)
and ran the route ECO of commit 0f0c39f, which estimates parasitics after
the clock split: at 009e236 that stage stopped with EST-0104 on a route
with a net to split. Its stages repeated r23's up to the detailed route,
as did the twin builds r26b and r27 as far as they ran, and its route ECO
split the net that r24 split. Both levels passed sign-off with
``--record`` and our own checks (record ``r26_clean_flow.rst``).

r28 is ``make signoff`` on a clean clone of commit 8bf1430, alone on the
machine with NUM_CORES unset. It exited 0 after 156 minutes, with both
levels SIGNOFF PASS against r26's rows and our own checks 7 of 7 on each.
Every figure and both layout pictures equal r26's (record
``r28_make_signoff.rst``).
