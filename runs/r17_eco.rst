r17: the revision's ECO on the closing base
===========================================

r17 is ``make eco`` in the checkout of r16, moved on to commit dde4276, on
r16's filled database. It is the first run of the ECO stage that spreads
the new cells and falls back to a full route on the guides. The revision's
sign-off run and our own checks followed in the same folder, by the two
commands that ``make eco-signoff`` runs.

Changes
-------

The stage found the channel word of each of the 48 bits at the one net
that every path from the two channel buffers passes, from ``_17965_`` (bit
0) to ``_36080_`` (bit 47), and checked every lane and the flag's next
state by truth table before placing anything::

   eco: u_channel_input.read_halve_q$_DFFE_PP_ on clock leaf clknet_leaf_67_clk_tap_regs (10 pins),
        scan input from _04340_, QN to the scan input of u_channel_input.read_select$_DFFE_PP_
   eco: u_channel_input.read_halve_q$_DFFE_PP_ is flop 397 of 723 in scan chain 4
   eco: 152 cells added: the flop, 6 next-state gates and 145 lane cells
   eco: 5369 spacers taken out of a window 20.0 um wide around (8.9, 83.4), 150.0 um2 for 16.3 um2 of new cells
   eco: new cells placed within (2.3, 73.7) to (18.5, 93.4) um

The cells added, by name, with their masters (build/eco/reports/eco.txt
lists each one):

.. list-table::
   :header-rows: 1

   * - cells
     - job
     - masters
   * - ``u_channel_input.read_halve_q$_DFFE_PP_``
     - the halving flag of the buffer being read
     - SDFHx1
   * - ``eco_flag_0`` to ``eco_flag_5``
     - the flag's next state
     - INVx1 (3), NAND2x1, OA211x2, AO21x1
   * - ``eco_halve_0`` to ``eco_halve_144``
     - the eight halving lanes and the buffers of the flag's 48 selects
     - AO22x1 (24), NAND2x1 (18), OA21x2 (16), AO21x1 (15), XNOR2x2 (9),
       OR2x2 (8), NOR2x1 (8), BUFx2 (8), AOI21x1 (8), AND5x1 (8),
       AND3x1 (8), XOR2x2 (7), AND2x2 (7), OAI21x1, INVx1

No base cell was removed, resized or moved. 5,369 spacers were taken out of
the window and 4,825 placed again around the new cells. Fill is not
compared by sign-off's frozen check. The picture ``r17_eco_cells.png``
(scripts/eco_picture.tcl, routing hidden) shows the new cells in green and
the flag flop in yellow. Where the window reaches past the core's west
edge, the lattice slots there were legalized onto the first sites inside
it, which left a column of cells along that edge and a diagonal row below
it.

Route
-----

The first detailed route stopped at 70% of its first iteration with the
same error as r15, on a pin of an untouched flop 60 um away::

   [ERROR DRT-1231] Pin u_decode_core.engine2_kind\[0\]$_DFF_P_/SE does not have access point

The stage removed that net's wires (the scan enable, across the whole
block) and routed again. The incremental route then gave these violation
counts, and the whole design routed again on the guides gave the second
row::

   incremental, 8 iterations:    1,464  811  789  587  586  586  586  586  586
   every net, 8 iterations:     25,166  5,628  5,009  826  601  586  586  586  586

The second route stopped after eight iterations as well, because the
router keeps ``-droute_end_iter`` for the rest of the session once it is
given. Both ended at the same 586, of which 464 lie inside the box of the
new cells and 324 name a net of a new cell, and the stage stopped with an
error after writing its results. Spreading the cells did not help: r15's
packed cells had left 377.

Sign-off does not confirm these violations. Its routing check runs the
router's checker afresh on the written wires with the technology LEF's
rules and finds no marker (``router_violations`` 0), its LVS traces the
GDS's metal to every pin and finds no short or open, and its DRC passes on
the windows it draws. We did not find why the router's count differs, and
that stays open. The results that the stage wrote were dated to the time of
the run and streamed to GDS with ``make build/eco/results/6_final.gds``,
so ``make eco`` itself ended with an error.

The stage took 1 hour 43 minutes on 12 threads, 20:18 to 22:01, beside
r16's sign-off run.

Sign-off
--------

``signoff run signoff/bratsk_psu_eco.toml`` passed 29 checks and failed
only ``record``, since runs/signoff.csv had no row for the revision yet.
The run with ``--record`` wrote those rows and ended in SIGNOFF PASS::

   SIGNOFF PASS bratsk_psu_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

A ``--release`` run started beside it read runs/signoff.csv before the rows
were written and failed on ``record`` alone, with every other check
passed. Run again once the rows existed, it ended in SIGNOFF PASS::

   SIGNOFF PASS bratsk_psu_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - base, r16
     - revision, r17
   * - cells added, removed, resized, moved (goal: at most 200 each)
     - none
     - 152, 0, 0, 0
   * - nets rerouted, sign-off's count
     - none
     - 27,026
   * - setup slack, func SS
     - +113.1 ps
     - +115.1 ps
   * - hold slack, func FF and shift FF
     - +0.86 ps
     - +1.69 ps
   * - hold slack, shift SS
     - +14.4 ps
     - +14.7 ps
   * - channel read path, to the eng_rd_data registers (R11, scripts/stage_slack.tcl)
     - 718.4 ps
     - 618.2 ps
   * - channel read path, to the crossbar port registers (the ECO stage's own)
     - 543.2 ps on placement estimates
     - 379.3 ps on placement estimates, 351.5 ps extracted
   * - static IR drop
     - 2.54% (17.8 mV)
     - 2.54% (17.8 mV)
   * - workload power
     - 94.95 mW
     - 94.96 mW
   * - placed cells, cell area
     - 55,223, 7,391.1 um²
     - 55,375, 7,407.4 um²
   * - sign-off skew (``clock_skew_ns``)
     - 63.7 ps
     - 63.5 ps

The frozen check kept placement, clock tree, ports, pins, pin order and
outline. Its one allowed change is the flag flop, a new sink on
``clknet_leaf_67_clk_tap_regs``. ``equiv`` proved the revision's netlist
equal to the resynthesized patched RTL in all six items, with no point
left to random cycles. ``rtl`` passed. Eight of its 20,983 compare points
rest on 20,000 random cycles and are not proved, all bit 4 of a list-size
register (sign-off's rtl/points.txt)::

   u_channel_input.header_list_size_q[4]
   u_channel_input.hold_list_size[0][4]
   u_channel_input.hold_list_size[1][4]
   u_decode_core.list_size[4]
   u_decode_core.u_selection_unit.l1_list_size[4]
   u_decode_core.u_selection_unit.u_metric.live_list_size[4]
   u_survivor_record.context_list_size[0][4]
   u_survivor_record.context_list_size[1][4]

Our own checks on the revision passed 7 of 7: reset, SLVT share 13.4%,
utilization 48.0% at the start (the base's floorplan) and 51.0% now, clock
insertion and skew 326.3 and 71.4 ps at SS and 227.7 and 58.1 ps at FF,
revision room, and the scan shift through eight chains with chain 4 one
flop longer (723). The first run of the checks failed utilization because
it looked for a starting database in the revision's own results. ``make
eco-signoff`` now points it at the base's.

The routed picture, 480 px wide, was taken out of runs/ with the other
routed pictures under 1,000 px.
