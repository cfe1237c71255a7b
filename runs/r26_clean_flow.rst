r26: the flow from a clean clone, on pinned threads
===================================================

r26 built the base from synthesis to GDS in a clean clone, signed it off
with ``--record``, and then built and signed off the revision in the same
folder. Its aim was the failure of ``make signoff`` on a clean checkout of
commit 009e236: the route ECO stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` at its ``repair_design``. Twin builds r26b and r27 ran
beside it to see whether the flow repeats. All on one machine of 15 cores
and 48 GB.

Steps
-----

- r26: a clean clone of commit 7305edb (every OpenROAD stage and synthesis
  on ``FLOW_THREADS`` = 8, the routers on ``ROUTE_THREADS`` = 12), ``make
  build/flow/results/5_3_route_shift.odb NUM_CORES=8`` (15:24 to 17:01).
  The clone was then brought to commit 0f0c39f, which changes only
  flow/route_eco.tcl, and ``make gds NUM_CORES=8`` ran the route ECO, fill,
  final database and GDS (17:01 to 18:23).
- ``signoff run signoff/bratsk_psu.toml -j 8 --record`` (18:26 to 19:11)
  and our own checks on the base, with ``make eco NUM_CORES=8`` beside them
  (18:29 to 19:24), then ``make eco-rtl``, ``signoff run
  signoff/bratsk_psu_eco.toml -j 8 --record`` and our own checks on the
  revision.
- r26b: a second clean clone of 7305edb in another folder, ``make
  build/flow/results/5_1_global_route.odb NUM_CORES=8`` (15:24 to 15:59),
  beside r26.
- r27: a clean clone of 0f0c39f, ``make signoff`` with NUM_CORES unset
  (from 16:45). The kernel killed its detailed route for memory at 18:48,
  while it was held stopped to leave the machine to r26; its detailed
  route ran again from its global route (19:28 to 20:41) and read r26's
  violations at every iteration; ``make signoff`` went on from there.

The build folders of r26 and r26b overlapped in time, and r26's route ECO
ran beside r27's detailed route, so the times are longer than on an idle
machine: the detailed route took 55 minutes and the route ECO 80.

The flow repeats
----------------

r26 and r26b wrote the same placement after the clock tree: the DEF files
of their ``4_2_hold_shift`` databases are equal byte for byte. Their logs
agree line for line through the global route, but for the wire length that
the legalizer reports after ``optimize_mirroring`` (461834.5 against
461834.3 um in the tree stage, 461849.0 against 461848.8 um at the start of
the hold stage), so that figure differs between equal placements. Both
global routes inserted 717 hold buffers, and r26's detailed route, like
r27's first iteration, repeats run r23's::

   violations by iteration   r23 and r26   24,564  4,766  4,575  165  2  1  1  0
                             r27           the same, in its second session

r25, whose stages had the same inputs as r23's, inserted 18 hold buffers
at the global route. Why it parted from r23 was not found. The thread
count does not explain it: the global route stage run on r26b's
``4_2_hold_shift`` database at 10 threads, as r25's ran, wrote the same
log as at 8, but for run times, with the same 717 hold buffers. Its log shows
the same legalizer figure 0.2 um apart, which, as above, does not show
that its placement differed.

The route ECO
-------------

r26's route ECO ran on a database equal to r23's by every figure above, so
it met the net that r24 split, and split it again::

   worst slack max 53.47        (extracted, functional mode)
   worst slack min -11.84
   route eco: clock split 0 on clknet_2_1_0_clk_tap_regs, far load 36.2 ps
     behind its driver, latest sink 333.2 ps against a median register of
     292.6 ps, 2 of 4 loads to clock_split_0
   route eco: 1 clock splits
   [WARNING STA-1650] .../5_4_route_eco.spef line 135972, net clknet_2_1_0_clk_tap_regs not found.
     (216 such lines for each corner, and no other message)
   [INFO RSZ-0038] Inserted 33 buffers in 35 nets.
   route eco: 4 slew buffers
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   route eco: 80 cells added
   route eco: 160 nets changed
   violations by iteration   24,605  5,066  4,489  166  5  0
   route eco: 0 violations, 0 antenna violations

At commit 009e236 the stage estimated every net from placement before the
clock split, so the split's edits left the resizer's parasitics out of
date, and ``repair_design`` stopped with EST-0104. Commit 0f0c39f estimates
after the split and reads the extracted SPEF again over the estimate; the
SPEF still names the removed net, and the reader's STA-1650 warnings for it
are the only messages that the stage allows.

The stage prints ``worst slack max -265.94`` after its hold repair. That
figure is taken with the scan controls free, as the repairs run, where the
reset input reaches the survivor record's clock gate enable through the
scan muxes; a session that stopped at the same point read the same -265.94
with the controls free and +53.47 with them held at 0.

Sign-off of the base
--------------------

::

   SIGNOFF PASS bratsk_psu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  +0.083336 ns, u_decode_core.u_engine_ports.result_data[28]$_DFF_P_/QN
                  to u_decode_core.u_selection_unit.high[3].low[1].compared.ordered$_DFF_P_/D
   hold/func/FF   +0.004381 ns, u_survivor_record.write_word[38]$_DFFE_PP_/QN
                  to u_survivor_record.g_survivor[2].u_memory.u_macro/wd_in[38]
   hold/shift/FF  the same path
   figures: cell_area_um2=7404.2 wire_length_um=5.8511e+05 power_mw=95.02
            setup_slack_ns=0.083336 hold_slack_ns=0.004381 placed_cells=55309
            clock_skew_ns=0.0602 ir_drop_pct=2.38

Against r24's rows, which runs/signoff.csv held before this run, every
figure is within the 2% of ``record``: setup +83.3 against +85.8 ps, hold
+4.38 against +3.31 ps, cell area 7,404.2 against 7,402.75 um², wire
length 585,107 against 585,186 um, power 95.020 against 95.018 mW.

Our own checks on the base:

::

   reset            PASS  RESET CHECK PASS unknowns=0 codewords=2, RTL in rtl
   SLVT share       PASS  placed cells 55309 (taps and fill 156353 aside), SLVT 9270 = 16.8%
   utilization      PASS  starting 48.0% (limit 48%), now 50.9%
   clock tree SS    PASS  SS, insertion at most 328.2 ps, skew at most 61.4 ps
   clock tree FF    PASS  FF, insertion at most 211.5 ps, skew at most 51.0 ps
   revision room    PASS  REVISION ROOM PASS
   scan shift       PASS  8 chains, longest 723 flops, 1517 shift cycles
   own checks: 7 of 7 passed, 0 open, logs in build/own_checks/flow

Revision
--------

``make eco NUM_CORES=8`` (18:29 to 19:24; its synthesis was started a
second time at 18:29) added the flag flop, 6 next-state gates and 145 lane
cells, put the flop on ``clknet_leaf_17_clk_tap_regs`` as flop 716 of 724
in scan chain 1, and routed in one session with 856 clock nets held::

   violations by iteration   534  187  171  68  0
   nets whose pins changed: 207, of them clock nets: 1 clknet_leaf_17_clk_tap_regs
   nets routed differently from the base: 312
   of them with unchanged pins: 105
   base markers: 974, revision markers: 980, revision only: 6

Sign-off of the revision (19:26 to 20:18) and our own checks::

   SIGNOFF PASS bratsk_psu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS  +0.083336 ns, the base's path
   hold/func/FF   +0.004381 ns, the base's path; hold/shift/FF the same
   figures: cell_area_um2=7420.4 wire_length_um=5.8624e+05 power_mw=95.025
            eco_cells=152 nets_rerouted=312 placed_cells=55461

::

   reset            PASS  RESET CHECK PASS unknowns=0 codewords=2, RTL in build/eco/rtl
   SLVT share       PASS  placed cells 55461 (taps and fill 155806 aside), SLVT 9312 = 16.8%
   utilization      PASS  starting 48.0% (limit 48%), now 51.0%
   clock tree SS    PASS  SS, insertion at most 329.9 ps, skew at most 61.4 ps
   clock tree FF    PASS  FF, insertion at most 211.5 ps, skew at most 51.0 ps
   revision room    PASS  REVISION ROOM PASS
   scan shift       PASS  8 chains, longest 724 flops, 1519 shift cycles
   own checks: 7 of 7 passed, 0 open, logs in build/own_checks/eco

The channel read path, by scripts/stage_slack.tcl on the extracted final
databases, keeps 732.8 ps in the base and 615.3 ps in the revision.

Files
-----

runs/r26_routed.png is the base's final database at 600 px (``make
routed-picture ROUTED_PICTURE_WIDTH=600``). runs/r26_eco_cells.png shows the revision's
new cells and nets on its final database (``make eco-picture``).
