r18: the base rebuilt from a clean checkout of release 1.0
==========================================================

r18 is ``make signoff NUM_CORES=12`` on a fresh clone of commit c59f0f2
(release 1.0) in an empty build folder, with the lock linked beside it. It
rebuilt the base from synthesis to GDS. Its own sign-off run was stopped as
it began, and the folder was moved on to commit 25c5d1c, whose base stages
have the same inputs: ``make base-signoff NUM_CORES=3`` found every stage
current by its stamps and ran only the sign-off command and our own checks,
now with the memory models' idle clock check in every bench run. The
revision's runs r19 and r20 start from r18's databases.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 06:03
     - 7
   * - floorplan, macros, pins, taps, grid
     - 06:04
     - 1
   * - global placement, scan chains, repair, detailed placement
     - 06:12
     - 8
   * - clock tree, shift-mode hold
     - 06:21
     - 9
   * - global route with repair
     - 06:34
     - 13
   * - detailed route
     - 07:50
     - 76
   * - shift-mode hold on the routed wires
     - 07:54
     - 4
   * - route ECO (repair and second route)
     - 09:41
     - 107
   * - fill, final database, GDS
     - 09:43
     - 2
   * - sign-off run (3 cores, commit 25c5d1c)
     - 11:13
     - 87

The build took 3 hours 47 minutes. The two detailed routes ran 23 and 54
minutes longer than in r16 because the revision's trials (r19, and the
revision's synthesis) shared the machine with them: the route session of
r19 had 4 threads beside the route's 12 from 08:00 to 09:32. Both routes
went through r16's violation counts::

   detailed route:  24,200  5,291  4,278  158  1  0
   route ECO:       24,321  5,109  4,284  162  4  3  3  0

Sign-off
--------

Sign-off ended in SIGNOFF PASS with 29 checks passed, ``lock`` and
``record`` included (not applicable: frozen, antenna, rebuilt, levels,
faults). Every recorded figure repeated r16:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - r16
     - r18
   * - setup slack, func SS
     - +113.1 ps
     - +113.1 ps
   * - hold slack, FF (both modes)
     - +0.86 ps
     - +0.86 ps
   * - IR drop
     - 2.54%
     - 2.54%
   * - power
     - 94.95 mW
     - 94.95 mW
   * - placed cells
     - 55,223
     - 55,223
   * - router violations, DRC violations
     - 0 and 0
     - 0 and 0
   * - mutants caught, all and control
     - 96.7% and 95%
     - 100% and 95%
   * - RTL simulation of the twelve runs
     - not recorded here
     - 11.2 s

The mutant figure is the one change, from the idle clock check: the
enable of bank 10's clock gate held open is now caught, and ``result_valid``
held high on leaves (survivor 98) stays. ``gatesim`` passed its 24 items
with the check on in every run. ``rtl`` again left 8 of 20,980 compare
points, bit 4 of the list-size registers, to 20,000 random cycles.

Our own checks::

   reset            PASS  RESET CHECK PASS unknowns=0 codewords=2
   SLVT share       PASS  placed cells 55223 (taps and fill 156034 aside), SLVT 7380 = 13.4%
   utilization      PASS  starting 48.0% (limit 48%), now 50.9%
   clock tree SS    PASS  SS, insertion at most 326.3 ps, skew at most 71.7 ps

The routed picture is ``r18_routed.png`` (``make routed-picture``, 1,200
px).
