r28: one make signoff from a clean clone
========================================

r28 is ``make signoff`` on a clean clone of commit 8bf1430, whose flow,
constraints and RTL are those of commit 0f0c39f, with NUM_CORES unset
(``FLOW_THREADS`` = 8 and ``ROUTE_THREADS`` = 12 from flow/config.mk). It
ran alone on a machine of 15 cores and 48 GB, from 02:21 to 04:57, and
exited 0. Both levels ended in SIGNOFF PASS against the rows of
runs/signoff.csv, ``record`` included, and our own checks passed 7 of 7 on
each.

Times
-----

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - step
     - end
     - minutes
   * - synthesis
     - 02:24
     - 3
   * - floorplan to clock tree and shift-mode hold
     - 02:33
     - 9
   * - global route
     - 02:39
     - 6
   * - detailed route
     - 03:10
     - 31
   * - route shift and route ECO
     - 03:46
     - 36
   * - fill, final database and GDS
     - 03:47
     - 1
   * - sign-off and own checks of the base
     - 04:08
     - 21
   * - ``make eco`` (synthesis, ECO place and route, final, GDS)
     - 04:33
     - 25
   * - sign-off and own checks of the revision
     - 04:57
     - 24

Peak memory was 21.3 GB in the detailed route and 23.7 GB in the route
ECO.

The run repeats r26
-------------------

Every figure that r26 printed came out the same here. The global route
inserted 717 hold buffers, and both routes read the same violations at
each iteration::

   detailed route   24,564  4,766  4,575  165  2  1  1  0
   route ECO        24,605  5,066  4,489  166  5  0
   ECO route        534  187  171  68  0

The layout pictures that ``make routed-picture ROUTED_PICTURE_WIDTH=600``
and ``make eco-picture`` drew from r28's final databases are equal byte for
byte to r26's (runs/r28_routed.png and runs/r28_eco_cells.png). The GDS
files have these SHA-256 sums, for comparison with a later build::

   base       62b10071eca6e12f6c5c2c2cdc143b94364a5420749472657ad76d04f4d871f0
   revision   60619e655afcd574ed2cb22cbfcc9da026d6c6847adf1b3eaea002da66dcd5d8

What the stages report before they repair
-----------------------------------------

The route shift and the route ECO each print the misses of the database
they start from and then repair them. These lines are inputs to the
repair, not results:

- The route shift reads shift-mode hold on the extracted detailed route.
  48 endpoints missed, the worst ``u_channel_input.header_dropped_q[1]``
  at -13.68 ps. ``repair_timing`` added 63 buffers and ended at +9.14 ps.
- The route ECO lists 31 pins over the 320 ps slew limit, the worst
  ``_49816_/B`` at 406.6 ps, and hold at -11.84 ps. ``repair_design``
  added 33 buffers and resized one cell, the stage's own slew step added
  4 buffers, and ``repair_timing`` added 42 hold buffers and ended at
  +5.08 ps.

After the second route, sign-off read no pin over the slew limit and hold
+4.38 ps.

The route ECO also prints ``worst slack max -265.94`` after its hold
repair. That figure is taken with the scan controls free, so it includes
paths that no mode times. In functional mode the stage read +53.47 ps
before the repair, and sign-off read +83.3 ps on the final database.

Sign-off
--------

::

   SIGNOFF PASS bratsk_psu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: cell_area_um2=7404.2 wire_length_um=5.8511e+05 power_mw=95.02
            setup_slack_ns=0.083336 hold_slack_ns=0.004381
   own checks: 7 of 7 passed, 0 open, logs in build/own_checks/flow

   SIGNOFF PASS bratsk_psu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: cell_area_um2=7420.4 wire_length_um=5.8624e+05 power_mw=95.025
            setup_slack_ns=0.083336 hold_slack_ns=0.004381 eco_cells=152
   own checks: 7 of 7 passed, 0 open, logs in build/own_checks/eco

The revision's ECO added 152 cells, put the flag flop in scan chain 1 as
flop 716 of 724, and left 312 nets routed differently from the base (105
of them with unchanged pins). Its routing check lists 6 markers of the
router's checker that the base lacks, as in r26.

The channel read path, by scripts/stage_slack.tcl on the extracted final
databases, keeps 732.8 ps in the base and 615.3 ps in the revision.

After ``make signoff``, ``signoff run --release`` on both levels of
r28's databases, each with its own ``--out`` and 7 cores, ended in
SIGNOFF PASS as well (29 and 30 checks).

Not run
-------

``--record`` was not given, so runs/signoff.csv keeps r26's rows, which
r28 matched. The hand-off views were not written from r28's databases.
