r23: closing run of release 1.2
===============================

r23 built the base of the mended channel hand-over from a fresh clone in an
empty build folder, signed it off, and ran the revision's ECO on it in the
same folder. It ran on a machine of the same kind as r22's, but not the
same machine, and the detailed router's counts differ from r22's from the
first iteration on, although both placements hold 51,641 cells. It was not
one ``make signoff`` of one commit:

- ``make gds NUM_CORES=10`` on a clone of commit d578b10, with the router's
  pinned 12 threads (14:58 to 16:16).
- ``signoff run signoff/bratsk_psu.toml -j 6 --record`` on that base, and
  ``make eco NUM_CORES=4`` beside it. The sign-off failed on slew (below),
  so ``make eco`` was stopped in its route.
- The folder was moved on to commit 83b2d34, which changes only
  flow/route_eco.tcl, and ``make gds NUM_CORES=10`` ran the route ECO, fill,
  final stage and GDS again (16:48 to 17:18).
- The folder was moved on to commit 286f879, which again changes only
  flow/route_eco.tcl, after the second sign-off failed on hold (below),
  and ``make gds NUM_CORES=10`` ran from the route ECO once more.
- After the third route ECO, ``signoff run -j 6 --record`` and our own
  checks on the base (17:59 to 18:23), ``make eco NUM_CORES=4`` beside
  them (17:59 to 18:20), then ``make eco-rtl``, ``signoff run
  signoff/bratsk_psu_eco.toml -j 6 --record`` and our own checks on the
  revision (18:33 to 18:58), ``make views`` of both levels, the pictures,
  and ``--release`` runs of both levels.

Base to the detailed route
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 15:01
     - 3
   * - floorplan, macros, pins, taps, grid
     - 15:01
     - 0.5
   * - global placement, scan chains, repair, detailed placement
     - 15:05
     - 3
   * - clock tree (1,353 hold buffers), shift-mode hold (44)
     - 15:09
     - 4
   * - global route with repair (717 hold buffers), overflow 0
     - 15:14
     - 5
   * - detailed route
     - 15:43
     - 29
   * - shift-mode hold on the routed wires (63 cells)
     - 15:44
     - 2
   * - route ECO (repair and second route)
     - 16:16
     - 32
   * - fill, final database, GDS
     - 16:17
     - 1

The detailed route's violations by iteration::

   24,564  4,766  4,575  165  2  1  1  0

The first route ECO added 38 cells (35 slew violations repaired by 32
buffers and a resize, 6 hold buffers), changed 76 nets, legalized them
with every placed cell locked (largest move 22.5 um) and routed again::

   24,226  4,963  4,251  169  9  3  3  0

First sign-off: slew
--------------------

``signoff run signoff/bratsk_psu.toml -j 6 --record`` failed one check,
``electrical``, on slew in both modes::

   fail slew/func/SS: 20 pins over; worst _68773_/B 0.3351 ns (at most 0.32)
   fail slew/func/TT: 2 pins over
   fail slew/func/FF: 6 pins over

Everything else passed. Its figures were setup +48.6 ps (func SS), hold
+0.24 ps (func and shift FF), 95.02 mW, 55,267 placed cells and
7,398.1 um² of cells.

The 20 pins lie on two nets:

- ``net10104``: a BUFx5 at (101, 88) um drives 33 loads, 17 beside it and
  16 about 50 um east, among them a BUFx10 of the placement's repair. The
  far group read 335.1 ps.
- ``_03658_``: the QN of a scan flip-flop (SDFHx1) with 23 fF of wire to an
  AND3 29 um away, a repair buffer and the next flop's scan input. It read
  327.7 ps at the AND3 and 320.0 ps at the flop.

OpenROAD's extraction of the final database read the same slews as
sign-off's SS parasitics (335.1 ps at ``_68773_/B``), so the extraction
was not the cause. On the route ECO's input, extracted in the same way,
``net10104``'s far group read 301.2 ps, over the 272 ps to which the stage
repairs (the limit less its 15% margin), and ``_03658_`` read 330.0 ps,
over the limit itself. ``repair_design`` left both, since it judges a net
at its driver and by its own wire estimate, not at each load on the
extracted wires. The second route then made ``net10104`` slower still.

The same net most likely set the run's setup slack. The worst path at
func SS ran from the flop ``_95941_`` to ``u_survivor_record.best_slot[2]``
(+48.6 ps). In the next sign-off run the path from ``_95941_`` to
``best_slot[3]`` passes ``net10104``'s driver, the new slew buffer and the
BUFx10 of the far group, and read +117.7 ps, while the worst path moved
into the selection unit (+117.1 ps). The first run's report was not read
in full before it was overwritten, so that its path took the same nets is
taken from its two ends only.

Fix (83b2d34): after ``repair_design``, the route ECO lists every pin that
is over the limit less 15% on the extracted wires, and gives each net that
has one a BUFx6f beside its driver, which takes over those pins, or every
load where the driver pin is over. Tried on the first run's route ECO
input without ``repair_design`` first, it placed 35 such buffers, one on
each listed net, among them one on ``net10104`` at its driver.

Second route ECO: hold
----------------------

At 83b2d34 the route ECO repaired the same 35 slew violations, placed 11
slew buffers (one on each of ``net10104`` and ``_03658_``, which took 16
and 3 loads, and nine on nets with one or two loads each), inserted 6 hold
buffers, added 49 cells in all, changed 91 nets, legalized with every
placed cell locked (largest move 22.5 um) and routed again in five
iterations::

   24,483  4,978  4,509  123  0

Its sign-off (``-j 6 --record``, started at 17:18) passed ``electrical``
with every slew item, and ``lock`` now that the clone's folder has the
lock beside it. It failed ``slack`` on one hold endpoint at FF, in both
modes::

   fail hold/func/FF: -0.000204 ns (at least 0),
     u_decode_core.u_engine_ports.result_data[28]$_DFF_P_/QN to
     u_decode_core.u_bank_interface.g_bank[1].u_bank.u_macro/wdata_in[28]

The route ECO repairs hold to a margin of 2 ps before it routes every wire
again, and the second route moved this path by more than that. In the
first run the same figure had been +0.24 ps. Fix (286f879): the route ECO
repairs hold to a margin of 5 ps. The stage ran again from the route ECO
in the same folder (17:24 to 17:59).

Third route ECO
---------------

At 286f879 the route ECO repaired the same 35 slew violations with 32
buffers and a resize, placed the same 11 slew buffers, and with the margin
of 5 ps found 20 hold endpoints and inserted 19 hold buffers. It added 62
cells, changed 117 nets, legalized with every placed cell locked (largest
move 23.0 um) and routed again in six iterations::

   24,083  4,967  4,345  148  4  0

The final database holds 2,196 hold buffers, from the tree onwards.

.. list-table::
   :header-rows: 1

   * - route ECO
     - cells added
     - nets changed
     - slew pins over in sign-off
     - hold at FF
     - setup at func SS
   * - first (d578b10)
     - 38
     - 76
     - 20 at SS
     - +0.24 ps
     - +48.6 ps
   * - second (83b2d34)
     - 49
     - 91
     - 0
     - -0.20 ps
     - +117.1 ps
   * - third (286f879)
     - 62
     - 117
     - 0
     - +4.89 ps
     - +88.3 ps

Sign-off of the base
--------------------

``signoff run signoff/bratsk_psu.toml -j 6 --record`` (17:59 to 18:15)
ended in SIGNOFF PASS with 28 checks, ``lock`` among them. ``record``
wrote the figures and compared nothing::

   setup_slack_ns=0.088311 hold_slack_ns=0.004887 power_mw=95.021
   synth_cells=52603 die_area_um2=25922 cell_area_um2=7400.7
   SIGNOFF PASS bratsk_psu: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The worst setup path at func SS lies in the selection unit, the worst hold
path at FF ends at write data pin 61 of channel buffer 1, and slew, DRC,
LVS, IR (2.38%) and the bench pass. The channel read path reads 741.4 ps
at SS with extracted parasitics (scripts/stage_slack.tcl).

Our own checks passed 6 of 7, with one open::

   clock tree SS    OPEN  SS, insertion at most 335.6 ps, skew at most 91.3 ps,
                          clk skew 91.3 ps is over 80 ps
   clock tree FF    PASS  FF, insertion at most 239.8 ps, skew at most 79.1 ps
   scan shift       PASS  8 chains, longest 723 flops, 1517 shift cycles

The ``clk`` sinks spread from 244.4 ps (the memory clock of bank 6) to
335.6 ps (``port_write_word[0]``). The registers alone span 258.1 to
335.6 ps, and seven bank memories and channel buffer 1 come before
258 ps. The same tree read 87.5 ps after the second route ECO, and 71.7 ps
in r21 on the former base. A later memory clock would cost hold at the
memory write pins, where the worst hold of the block lies, so the item is
listed in signoff/pending and left for a new balance of the tree.

Revision
--------

``make eco NUM_CORES=4`` on the third route ECO's database took 21
minutes and exited 0::

   eco: 152 cells added: the flop, 6 next-state gates and 145 lane cells
   eco: new cells placed within (4.5, 28.6) to (21.1, 92.1) um, moved 1.07 um
        on average and 8.98 um at most from their targets
   eco: 2 new cells within 2.4 um of the core's edge
   eco: 207 nets changed pins (1 clock nets), listed in eco_nets.txt
   eco route: 855 clock nets held as special wiring, 40920 shapes
   violations by iteration: 494  178  144  20  7  7  0
   nets routed differently from the base: 311
   of them with unchanged pins: 104
   clock nets with unchanged pins routed differently: 0

The first route session converged without the DRT-1231 stop of r15 to
r21. The routing check found 991 markers of the router's checker on the
base and 1,004 on the revision, 13 of them only on the revision, all in
the box of the new cells on M3 and M4 (corner spacing, end-of-line
keep-out and spacing, and two minimum widths).

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (release 1.1)
     - r23
   * - route sessions
     - 2 (DRT-1231 stop in the first)
     - 1
   * - nets routed differently from the base
     - 315, of them 108 with unchanged pins
     - 311, of them 104 with unchanged pins
   * - clock nets moved without a change of pins
     - 0
     - 0
   * - markers only in the revision
     - 25
     - 13
   * - channel read path, SS extracted
     - 618.2 ps
     - 624.0 ps

``signoff run signoff/bratsk_psu_eco.toml -j 6 --record`` ended in
SIGNOFF PASS with 29 checks, ``lock``, ``frozen`` (no change but the
flop's clock leaf) and ``goals`` (152 cells added, none removed, resized
or moved) among them::

   setup_slack_ns=0.088311 hold_slack_ns=0.004872 power_mw=95.025
   eco_cells=152
   SIGNOFF PASS bratsk_psu_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

Our own checks on the revision, with the reset check on its patched RTL,
passed 6 of 7, with the same clock tree check at SS open (91.3 ps), and
the scan shift through chain 1 at 724 flops in 1,519 shift cycles.

Release runs and views
----------------------

``signoff run --release`` on both final databases, with the rows written
above in runs/signoff.csv, ended in SIGNOFF PASS: the base with 29 checks,
``record`` 16 of 16, and the revision with 30, ``record`` 17 of 17.
``make views`` wrote the hand-off views of both levels. Their LEF files are
identical, with ``SIZE 183.222 BY 141.48`` and ``SYMMETRY X``, and the
views' timing summaries give the figures of the integration notes.

What was not run or not checked
-------------------------------

- ``make signoff`` as one target from a clean checkout was not run. The
  base's layout ran as ``make gds`` and the rest by hand, as listed above.
- The first route ECO's base had no own checks, and the second's ran
  while the third route ECO was running (clock tree SS 87.5 ps, the rest
  passing).
- The handed-over SDC files were not read back against the committed
  constraints on r23.
- The revision's DRT-1231 retry was not exercised, since its first route
  session converged.
- CI (``.ci/run``) ran on a clean clone of commit f37385c, with an empty
  HOME and NUM_CORES=12, and passed 8 of 8 steps in 33 minutes. Its steps
  stop at placement and do not reach the route ECO, which is what the run
  changed.
- The skew of 91.3 ps at SS stays over the 80 ps limit in both revisions
  (signoff/pending).
