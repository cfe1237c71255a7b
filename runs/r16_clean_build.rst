r16: the base from a clean checkout
===================================

r16 is ``make signoff`` on a fresh clone of commit 7cf7ec1, in a build
folder that started empty, with the default ``NUM_CORES`` of 8 and the
pinned 12 detailed-route threads. It rebuilt every stage from synthesis to
GDS, then ran ``signoff run signoff/bratsk_psu.toml`` and our own checks.
It is the closing run of the base, and the revision's ECO (r17) starts from
its filled database.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 18:00
     - 5
   * - floorplan, macros, pins, taps, grid
     - 18:01
     - 1
   * - global placement, scan chains, repair, detailed placement
     - 18:08
     - 7
   * - clock tree, shift-mode hold
     - 18:16
     - 8
   * - global route with repair
     - 18:27
     - 11
   * - detailed route
     - 19:21
     - 53
   * - shift-mode hold on the routed wires
     - 19:24
     - 3
   * - route ECO (repair and second route)
     - 20:17
     - 53
   * - fill, final database, GDS
     - 20:18
     - 1
   * - sign-off run
     - 20:44
     - 26
   * - own checks
     - 20:53
     - 9

The detailed route of 12 threads took 53 minutes where r13's took 45,
because a trial of the revision's ECO stage ran beside it on three more
threads until it was stopped for memory. Every stage repeated r14 exactly.
The synthesized netlist equals r14's but for the source paths in its
attributes, each database through detailed placement is r14's size plus
the 306 bytes of the longer path, and both routes went through the same
violation counts::

   detailed route:  24,200  5,291  4,278  158  1  0
   route ECO:       24,321  5,109  4,284  162  4  3  3  0

The whole run took 2 hours 58 minutes, from 17:55 to 20:53. Sign-off ended
in SIGNOFF PASS, and our own checks passed 7 of 7::

   SIGNOFF PASS bratsk_psu: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

   own checks: 7 of 7 passed, 0 open, logs in build/own_checks/flow

``lock`` was not applicable only because the clone stood in a folder with
no lock beside it. With the lock linked beside the clone, ``signoff lock``
passes there. ``record`` passed: every main figure equals r14's, which
runs/signoff.csv holds.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
   * - setup slack, func SS, TT, FF
     - +113.1, +262.8, +337.6 ps
   * - hold slack, func SS, TT, FF
     - +22.8, +10.0, +0.86 ps
   * - hold slack, shift SS, TT, FF
     - +14.4, +10.0, +0.86 ps
   * - static IR drop
     - 2.54% (17.8 mV)
   * - workload power
     - 94.95 mW, 76.27 mW of it in the macros
   * - placed cells, cell area
     - 55,223, 7,391.1 um²
   * - DRC, LVS, router violations
     - clean, clean, 0
   * - clock insertion and skew (own check, extracted)
     - SS 326.3 and 71.7 ps, FF 227.7 and 58.4 ps
   * - SLVT share, utilization at the start
     - 13.4%, 48.0%
   * - scan shift
     - 8 chains, longest 723 flops, 1,517 shift cycles
   * - channel read path (R11), SS, extracted
     - 718.4 ps (scripts/stage_slack.tcl on the final database)

``rtl`` passed with 8 of its 20,980 compare points resting on 20,000 random
cycles, all bit 4 of a list-size register, and the rest proved.

Afterwards, in the same folder, ``make views`` built the hand-off views,
and ``signoff run --release`` ended in SIGNOFF PASS with 29 checks, the
lock linked beside the clone::

   SIGNOFF PASS bratsk_psu: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The routed picture of r16, 480 px wide, was taken out of runs/ with the
other routed pictures under 1,000 px. Run r18 rebuilt this base from the
same stages, and its picture is ``r18_routed.png``.
