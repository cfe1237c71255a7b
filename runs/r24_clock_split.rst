r24: clock split in the route ECO
=================================

r24 ran the base's route ECO again on run r23's routed database, with the
clock split of commit 520ad79, then signed off both levels and ran our own
checks on each. Its aim was the one item that r23 left open: ``clk`` skew
at SS of 91.3 ps against the 80 ps of the requirements. The steps, all on
this machine (AMD EPYC, 15 cores):

- A clone of commit 520ad79, with the build folder of r23 copied in. The
  stages up to the detailed route's shift-mode hold (``5_3_route_shift``)
  have the same inputs by content as in r23 (scripts/stage_inputs.py), so
  ``make gds NUM_CORES=10`` ran only the route ECO, fill, final database
  and GDS (21:45 to 22:17), with the router's pinned 12 threads.
- ``signoff run signoff/bratsk_psu.toml -j 6 --record`` and our own checks
  on the base (22:18 to 22:43), with ``make eco NUM_CORES=4`` beside them
  (22:18 to 22:42), then ``make eco-rtl``, ``signoff run
  signoff/bratsk_psu_eco.toml -j 6 --record`` and our own checks on the
  revision (22:42 to 23:06).
- The rows written were committed (063d82f), and ``signoff run --release``
  of both levels, ``make views`` of both levels and the pictures followed
  in the same folder on that commit.

``make signoff`` on a clean clone of 063d82f is run r25
(runs/r25_signoff.rst).

Cause
-----

Our clock tree check on r23 read the ``clk`` sinks from 244.4 ps (the
memory clock of bank 6) to 335.6 ps (``port_write_word[0]``). A trace of
every sink's clock path at SS, with the extracted wires, put the late
sinks in the northwest quadrant: 792 sinks below ``clkbuf_2_1_0``, from
294.5 to 335.6 ps, where the other quadrants' level-6 buffers drive their
sinks by 300 ps. The stage from ``clkbuf_2_1_0`` to its four level-4
buffers took 64 ps, against 27 ps on a like stage of the east half::

   clkbuf_2_1_0   out 194.7 ps   net clknet_2_1_0_clk_tap_regs
                  wire 114 um (M4 22, M5 60, M6 23, M7 8), 22.1 fF, 2,690 ohm
   clkbuf_4_4_0/A 231.5 ps, slew 112 ps     clkbuf_4_6_0/A 217.2 ps, slew 77 ps
   clkbuf_4_5_0/A 230.7 ps, slew 110 ps     clkbuf_4_7_0/A 222.7 ps, slew 90 ps

The four loads lie within 30 x 12 um of each other, so the routed net is
about twice as long as the loads need. Of every clock net driven by a tree
buffer, only the memory branch (49.7 ps) and the port-register branch
(28.1 ps), both early on purpose, took longer from driver to far load; no
other net of the register tree took more than 12 ps.

Fix
---

The route ECO (flow/route_eco.tcl, section CLOCK SPLIT) looks at every
inner net of a register tree, whose loads are all tree buffers. Where the
far load lies more than 20 ps behind the driver and the latest sink more
than 30 ps after the median register, a copy of the driver on the same
input net takes the half of the loads that lies farther from the driver,
split at the median of the wider spread. Both halves go to new nets, so
that the timer drops the old net's extracted wire, and each new net counts
with a lumped wire of 0.19 fF/um over the half perimeter of its pins until
it is routed. The hold repair of the same stage then sees the new arrivals.

Tried on r23's routed database before the run, with its extracted wires,
the split took the estimated skew at SS from 87.6 to 61.8 ps. Setup read
+53.5 ps before and after it at that point, and hold before repair went
from -11.8 to -14.6 ps, at the write enables of banks 0 and 1, which the
northwest registers drive.

Route ECO
---------

::

   route eco: clock split 0 on clknet_2_1_0_clk_tap_regs, far load 36.2 ps
   behind its driver, latest sink 333.2 ps against a median register of
   292.6 ps, 2 of 4 loads to clock_split_0
   route eco: 11 slew buffers
   [INFO RSZ-0032] Inserted 44 hold buffers.
   route eco: DPL-0036, legalized again with the placed cells free
   route eco: 88 cells added
   route eco: 169 nets changed
   route eco: 0 violations, 0 antenna violations

``repair_design`` inserted 32 buffers and resized one cell, and the hold
repair took 35 endpoints from -14.6 ps to +5.1 ps with 44 buffers (19 in
r23). Six of them found no site with the placed cells locked, and the
legalization with the cells free moved one cell 38.0 um at most. The
second route's violations by iteration::

   24,417  5,174  4,451  136  15  0

Clock tree
----------

scripts/clock_tree_check.tcl on the final database, with extracted wires::

   SS  clk      registers, latches and macros  5574  246.7  307.3  60.6
       earliest g_bank[6] wclk, latest u_survivor_record.bit_buffer[22]
       dmp_clk  registers, latches and macros   245  281.1  328.4  47.3
   CLOCK TREE PASS: SS, insertion at most 328.4 ps, skew at most 60.6 ps
   FF  clk      registers, latches and macros  5574  160.8  211.8  51.0
   CLOCK TREE PASS: FF, insertion at most 211.8 ps, skew at most 51.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r24
   * - ``clk`` skew at SS
     - 91.3 ps
     - 60.6 ps
   * - ``clk`` skew at FF
     - 79.1 ps
     - 51.0 ps
   * - latest ``clk`` sink at SS
     - 335.6 ps
     - 307.3 ps
   * - hold buffers in the final database
     - 2,196
     - 2,221

The memories are still clocked ahead of the registers on purpose; the
split moved no memory clock.

Sign-off of the base
--------------------

``signoff run signoff/bratsk_psu.toml -j 6 --record`` (22:18 to 22:40)
ended in SIGNOFF PASS with 28 checks::

   setup_slack_ns=0.085829 hold_slack_ns=0.003307 power_mw=95.018
   synth_cells=52603 die_area_um2=25922 cell_area_um2=7402.7
   SIGNOFF PASS bratsk_psu: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The worst hold path at FF, in both modes, runs from the engine port
register ``result_data[128]`` to the write pins of bank 5 (+3.3 ps; r23:
+4.89 ps at channel buffer 1). Static drop reads 2.26% on VDD and 2.38%
(16.6 mV) on VSS. The channel read path reads 740.3 ps at SS with
extracted parasitics (scripts/stage_slack.tcl; r23: 741.4 ps).

The first run of our own checks failed one item, the clock tree at SS,
because it passed while signoff/pending still listed it::

   clock tree SS    FAIL  passes but is listed in signoff/pending as
                          clock_tree_SS: SS, insertion at most 328.4 ps,
                          skew at most 60.6 ps

With the row taken out, our own checks ran again (22:44 to 22:47) and
passed 7 of 7, with the scan shift through 8 chains of at most 723 flops in
1,517 shift cycles.

Revision
--------

``make eco NUM_CORES=4`` on the new base took 24 minutes and exited 0::

   eco: 152 cells added: the flop, 6 next-state gates and 145 lane cells
   eco: u_channel_input.read_halve_q$_DFFE_PP_ is flop 716 of 724 in scan chain 1
   eco: new cells placed within (4.5, 28.6) to (21.1, 92.1) um, moved 1.07 um
        on average and 8.98 um at most from their targets
   eco: 207 nets changed pins (1 clock nets), listed in eco_nets.txt
   eco route: 856 clock nets held as special wiring, 40840 shapes
   violations by iteration: 577  178  159  25  0
   nets routed differently from the base: 312
   of them with unchanged pins: 105
   clock nets with unchanged pins routed differently: 0

The routing check found 1,042 markers of the router's checker on the base
and 1,052 on the revision, 10 of them only on the revision (r23: 13), all
on M3 and M4 inside the box of the new cells: two corner spacings and
eight end-of-line items at ``eco_halve_5``, ``eco_halve_68`` and
``eco_halve_140`` and their neighbours.

``signoff run signoff/bratsk_psu_eco.toml -j 6 --record`` ended in
SIGNOFF PASS with 29 checks, ``frozen`` and ``goals`` among them::

   setup_slack_ns=0.085829 hold_slack_ns=0.003307 power_mw=95.023
   cell_area_um2=7419 eco_cells=152
   SIGNOFF PASS bratsk_psu_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

Our own checks on the revision, with the reset check on its patched RTL,
passed 7 of 7: clock tree at SS 60.6 ps (insertion at most 330.2 ps, the
``dmp_clk`` channel buffers), at FF 51.0 ps, and the scan shift through
chain 1 at 724 flops in 1,519 shift cycles. The channel read path reads
622.9 ps at SS (r23: 624.0 ps).

Release runs and views
----------------------

On commit 063d82f, with the rows written above in runs/signoff.csv,
``signoff run --release`` ended in SIGNOFF PASS on both final databases:
the base with 29 checks, ``record`` 16 of 16 (23:08 to 23:34), and the
revision with 30, ``record`` 17 of 17 (23:43 to 00:11). ``make views``
wrote the hand-off views of both levels. Their LEF files are identical to
each other and to r23's (``SIZE 183.222 BY 141.48``, ``SYMMETRY X``), and
``make pin-map`` gives the same tables as on r23. The views' summaries::

   base      func SS  setup +85.8  hold +24.4   clk registers 247.0 289.7 307.3
             func FF  setup +356.3 hold +3.3    clk registers 160.8 194.5 211.8
   revision  func SS  setup +85.8  hold +24.4   dmp_clk memories up to 330.2
             func FF  setup +356.3 hold +3.3

What was not run or not checked
-------------------------------

- The split was judged on r23's placement only. Its rule was tried on
  no other database, and the threshold of 20 ps is set by the spread of
  the other register-tree nets on this one.
- The route ECO, as before, removes every wire and routes again, so r24's
  clock nets are not r23's wires: the skew figures above are of r24's own
  route.
- The handed-over SDC files were not read back against the committed
  constraints on r24.
- The revision's DRT-1231 retry was not exercised, since its first route
  session converged.
