Integration of bratsk_psu
=========================

Bratsk-PSU is hardened once as the flat block ``bratsk_psu`` and placed
twice on the chip, one copy for each component carrier, each beside its own
LLR engine on the north edge. These notes give what the top needs to place,
supply, clock, constrain and test the two copies. Port behaviour is in
"Interface of bratsk_psu", and structure and floorplan in "Bratsk-PSU
specification".

Unless another run is named, the figures below come from ``make views`` on
the final database of run r24, the base of release 1.3, whose route ECO
ran on the routed database that ``make gds`` built from a fresh clone in
run r23, and that sign-off passed. Its parasitics are extracted. The
memories have a typical view only, so every timing figure here is an
estimate.

Hand-off views
--------------

``make views`` writes the views of the final database of ``FLOW_DIR`` into
its views/ folder, and the reports into reports/views/.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``bratsk_psu.gds``
     - layout. The memories stay empty cells, since the kit has no layout
       for them
   * - ``bratsk_psu.lef``
     - abstract: pins, obstructions and the supply pins on M8 and M9
   * - ``bratsk_psu.v``
     - netlist without taps and fill
   * - ``bratsk_psu_pg.v``
     - netlist with supply connections and every cell
   * - ``bratsk_psu_ss.lib``, ``bratsk_psu_ff.lib``
     - timing models of the functional mode
   * - ``bratsk_psu_ss.spef``, ``bratsk_psu_ff.spef``
     - parasitics. The kit has one set of extraction rules, so both corners
       carry the same wires
   * - ``bratsk_psu_func.sdc``, ``bratsk_psu_shift.sdc``
     - the constraints of each mode as read on this layout, with the
       reference register of the port budgets resolved
   * - reports/views/
     - setup and hold of each mode and corner, clock insertion, power and
       static drop with a map of VDD

Each timing model is written in a session that loads one corner only. With
both corners loaded, the fast model got the slow corner's clock-to-output,
which hides hold misses at the top. The models are written from the
functional constraints without their driving cells, because
``write_timing_model`` counts the clock port's driver into every arc. They
cover the functional mode only. Shift mode is timed flat, from the netlist,
the SPEF and ``bratsk_psu_shift.sdc``.

The handed-over SDC files are written by ``write_sdc`` from the committed
constraints of each mode, so they need nothing outside the views. The
reason for every exception stands in the committed constraints. Read back
on the trial database of run r13 at SS, both gave the same worst setup and
hold slack as the committed files. That comparison was not repeated on r16, r23 or r24.

Which revision to build
-----------------------

We deliver two revisions with the same outline, pins, macros and clock tree:

- ``bratsk_psu``, the base. It carries the ``halve`` flag of the codeword
  descriptor (bit 22) into the status beat and does nothing else with it.
- ``bratsk_psu_eco``, which also halves the channel LLRs of a codeword with
  the flag set, as "Revision bratsk_psu_eco: LLR halving" describes. It is
  an ECO on the routed base, with at most 200 cells added or moved.

The chip builds the base until the LLR scaling of the next demapper is
approved, and the revision after that. The abstract and the pin map hold for
both (the two LEF files of r24 are identical, and equal to r23's). The netlist, parasitics, timing models and GDS belong to one revision
and must not be mixed. ``make views VIEW_SOURCE=build/eco/results`` writes
the revision's views beside its results. Both sets were built from the
final databases of run r24, base and revision.

The revision's timing differs little from the base's. From its views'
reports, in ps:

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 20 34

   * - mode
     - corner
     - setup slack
     - hold slack
     - clk registers, min, mean and max insertion
   * - func
     - SS
     - +85.8
     - +24.4
     - 247.0, 289.7, 307.3
   * - func
     - FF
     - +356.3
     - +3.3
     - 160.8, 194.5, 211.8
   * - shift
     - SS
     - +4775.4
     - +4.6
     -
   * - shift
     - FF
     - +4850.7
     - +7.7
     -

The revision's route moved only the changed nets and their neighbours, no
clock net but the flag flop's leaf, so its ``clk`` insertion equals the
base's. Its ``dmp_clk`` insertion is up to 1.8 ps later (the memories at
SS), and its budget references are 270.2 ps for ``clk`` and 292.9 ps for
``dmp_clk`` at SS, and 182.0 ps and 174.6 ps at FF.

Placement
---------

The die is 183.222 x 141.480 um and the core is
inset by 2.16 um on each side. The engine pins lie along the north edge
over the bank field, grouped by core in core order from west to east. The demapper stream enters on the west edge, the
decoded bits leave on the east edge, and the clock, resets and scan ports
enter at the west end of the south edge.

A copy keeps its pins on the top's tracks when its origin is a multiple of
the pitch of every pin layer, with the platform's track offsets at the top.
A mirror keeps them on track only when the die spans a whole number of
pitches between a layer's track offset and the same offset from the far
edge. ``flow/abstract.tcl`` checks this on the final database and writes
the mirrors that pass as the LEF's ``SYMMETRY``. On r24, as on r23, the pins
use M4 and M5 only, and the origin must lie on a multiple of 0.048 um in x
and y. The die of r23 and r24 is 0.270 um wider than release 1.1's 182.952 um, because
the core is sized to the starting utilization of the mended RTL, and
183.222 um is not a whole number of M5 pitches from track offset to track
offset. A mirror about the y axis therefore puts the north and south pins
off the top's M5 tracks, and the LEF gives ``SYMMETRY X`` only: ``R0`` and
``MX`` pass, ``MY`` and ``R180`` do not.

- ``R0`` keeps the engine edge north. Both copies, each beside its own
  engine on the north edge, are placed in ``R0``.
- ``MX`` puts the engine edge south.
- The block is never turned by 90 degrees, because its pins would then
  leave the direction of their layers.

The top must leave these clear:

- No top wire over the block on M1 to M7. The LEF obstructs those layers
  over the whole outline.
- On M8 and M9 the LEF obstructs nothing but holds the supply pins, so
  that the top's straps can land on them. The top routes no signal there
  over the block.
- A halo of 2.16 um around the outline, free of the top's cells and of its
  straps on M4 to M7. It mirrors the margin that the block keeps inside its
  own outline, and keeps the edge pins reachable from both sides.
- In front of the north pin span, room for the engine's 1,018 nets on M5.
  The engine pins should face ours at the same x, so that each net runs
  straight.

Pin map
-------

The tables of pins, tracks and supply straps in these notes are generated
from the final database of r24 by ``make pin-map`` (scripts/pin_map.tcl),
which writes them to reports/views/pin_map.rst. They are the same as r23's.
Positions run along the edge in
the block's own coordinates, west to east on the north and south edges and
south to north on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 10 8 48

   * - edge
     - from (um)
     - to (um)
     - layers
     - pins
     - ports
   * - north
     - 4.716
     - 12.012
     - M5
     - 77
     - core 0: ``eng_rd_data[47:0]``, ``eng_res_data[23:0]``, ``eng_dec_parent[3:0]``, ``eng_dec_bit[0]``
   * - north
     - 12.684
     - 19.980
     - M5
     - 77
     - core 1: ``eng_rd_data[95:48]``, ``eng_res_data[47:24]``, ``eng_dec_parent[7:4]``, ``eng_dec_bit[1]``
   * - north
     - 20.748
     - 28.044
     - M5
     - 77
     - core 2: ``eng_rd_data[143:96]``, ``eng_res_data[71:48]``, ``eng_dec_parent[11:8]``, ``eng_dec_bit[2]``
   * - north
     - 28.716
     - 36.012
     - M5
     - 77
     - core 3: ``eng_rd_data[191:144]``, ``eng_res_data[95:72]``, ``eng_dec_parent[15:12]``, ``eng_dec_bit[3]``
   * - north
     - 36.780
     - 44.076
     - M5
     - 77
     - core 4: ``eng_rd_data[239:192]``, ``eng_res_data[119:96]``, ``eng_dec_parent[19:16]``, ``eng_dec_bit[4]``
   * - north
     - 44.748
     - 52.044
     - M5
     - 77
     - core 5: ``eng_rd_data[287:240]``, ``eng_res_data[143:120]``, ``eng_dec_parent[23:20]``, ``eng_dec_bit[5]``
   * - north
     - 52.332
     - 53.868
     - M5
     - 17
     - ``eng_cmd_valid``, ``eng_cmd_op[1:0]``, ``eng_cmd_src``, ``eng_cmd_stage[3:0]``, ``eng_cmd_offset[6:0]``, ``eng_res_valid``, ``eng_dec_valid``
   * - north
     - 54.636
     - 61.932
     - M5
     - 77
     - core 6: ``eng_rd_data[335:288]``, ``eng_res_data[167:144]``, ``eng_dec_parent[27:24]``, ``eng_dec_bit[6]``
   * - north
     - 62.604
     - 69.900
     - M5
     - 77
     - core 7: ``eng_rd_data[383:336]``, ``eng_res_data[191:168]``, ``eng_dec_parent[31:28]``, ``eng_dec_bit[7]``
   * - north
     - 70.668
     - 77.964
     - M5
     - 77
     - core 8: ``eng_rd_data[431:384]``, ``eng_res_data[215:192]``, ``eng_dec_parent[35:32]``, ``eng_dec_bit[8]``
   * - north
     - 78.636
     - 85.932
     - M5
     - 77
     - core 9: ``eng_rd_data[479:432]``, ``eng_res_data[239:216]``, ``eng_dec_parent[39:36]``, ``eng_dec_bit[9]``
   * - north
     - 86.700
     - 93.996
     - M5
     - 77
     - core 10: ``eng_rd_data[527:480]``, ``eng_res_data[263:240]``, ``eng_dec_parent[43:40]``, ``eng_dec_bit[10]``
   * - north
     - 94.668
     - 101.964
     - M5
     - 77
     - core 11: ``eng_rd_data[575:528]``, ``eng_res_data[287:264]``, ``eng_dec_parent[47:44]``, ``eng_dec_bit[11]``
   * - north
     - 102.732
     - 110.028
     - M5
     - 77
     - core 12: ``eng_rd_data[623:576]``, ``eng_res_data[311:288]``, ``eng_dec_parent[51:48]``, ``eng_dec_bit[12]``
   * - west
     - 5.964
     - 5.964
     - M4
     - 1
     - ``dmp_clk``
   * - west
     - 73.452
     - 78.348
     - M4
     - 52
     - ``dmp_rst_n``, ``dmp_tvalid``, ``dmp_tlast``, ``dmp_tready``, ``dmp_tdata[47:0]``
   * - east
     - 88.236
     - 91.500
     - M4
     - 35
     - ``dec_tvalid``, ``dec_tready``, ``dec_tlast``, ``dec_tdata[31:0]``
   * - south
     - 13.644
     - 15.468
     - M5
     - 20
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

Tracks of the pin layers, from the same database:

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 20 20

   * - layer
     - direction
     - track offset (um)
     - pitch (um)
     - origin on a multiple of
     - mirror that keeps the tracks
   * - M5
     - vertical
     - 0.012
     - 0.048
     - 0.048 in x
     - none
   * - M4
     - horizontal
     - 0.012
     - 0.048
     - 0.048 in y
     - MX

Supply
------

The block's supply pins are its own M8 and M9 straps, which run over the
whole core:

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 10 12 14 14 16

   * - net
     - layer
     - direction
     - straps
     - width (um)
     - first centre (um)
     - pitch (um)
     - extent (um)
   * - VDD
     - M8
     - horizontal
     - 7
     - 1.600
     - 7.360
     - 21.600
     - x 2.160 to 181.062
   * - VDD
     - M9
     - vertical
     - 9
     - 1.600
     - 7.360
     - 21.600
     - y 2.151 to 139.329
   * - VSS
     - M8
     - horizontal
     - 7
     - 1.600
     - 4.160
     - 21.600
     - x 2.160 to 181.062
   * - VSS
     - M9
     - vertical
     - 9
     - 1.600
     - 4.160
     - 21.600
     - y 2.151 to 139.329


The top joins a copy from its own M9 straps, either laid on the block's M9
straps of the same net or placed in the 16.8 um gaps between the pairs
and joined to the block's M8 straps by V8 vias. In ``R0`` VSS lies 3.2 um west
of VDD on M9 and 3.2 um south of it on M8. A mirror reverses that order on
the layer that it crosses, so a top mesh laid on the block's straps serves
copies of one orientation only, and a copy in another orientation needs
straps of its own (a macro grid for that instance). Two copies in the same
orientation share one mesh when their origins differ by a multiple of
21.6 um.

Our sign-off feeds each net at its M9 pins, as if the top held them at the
supply voltage. In the chip the two drops add, and the limit of 3% per rail
holds for their sum. Sign-off measured 2.38% inside the block on the
testbench's workload in run r24, with the full-load power of each memory
added (3 mW for a 128x64 register file, 5 mW for a 256x128 SRAM). The top
may therefore lose no more than the remainder, 0.62% at that figure,
between the bumps and the block's M9 pins at the workload's current.

The views report a second, vectorless figure. It takes the tool's default
switching activity, which is far above the workload's. On r24 the power is
164.6 mW at SS with the memories by their Liberty views, against 95.02 mW
on the workload in sign-off. With each memory at its full-load power in
place of its Liberty figure, the drop is 9.74% on VDD and 7.41% on VSS at
SS. The map in reports/views/ shows the worst drop at the
east edge, above the eastern pair of survivor memories. Only the workload
figure is held to the limit.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 1162.57 ps
     - core, from the top's tree at the southwest corner
   * - ``dmp_clk``
     - ``dmp_clk``
     - 2034.5 ps
     - demapper, asynchronous to ``clk``, also at the southwest corner
   * - ``shift_clk``
     - ``clk`` and ``dmp_clk``
     - 10 ns
     - scan shift in mode ``shift`` only

The port budgets are those of the specification's limits. A budget is the
time that the outside takes, counted from the mean clock arrival at our
registers, and each port is registered next to its pin. Sign-off drives
every input from the cell named and loads every output with the load named.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 18 14

   * - ports
     - mode
     - input delay (ns, min and max)
     - output delay (ns, min and max)
     - driver
     - load (fF)
   * - ``eng_*``
     - func
     - 0 and 0.465
     - 0 and 0.465
     - BUFx2_ASAP7_75t_L
     - 5
   * - ``dmp_t*``
     - func
     - 0 and 1.0
     - 0 and 1.0
     - BUFx2_ASAP7_75t_L
     - 10
   * - ``dec_t*``
     - func
     - 0 and 0.52
     - 0 and 0.52
     - BUFx2_ASAP7_75t_L
     - 10
   * - resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - func
     - 0 and 0.465
     - 0 and 0.465
     - BUFx2_ASAP7_75t_L
     - 10
   * - every port
     - shift
     - 0 and 4.0
     - 0 and 4.0
     - BUFx2_ASAP7_75t_L
     - 10
   * - ``clk``, ``dmp_clk``
     - both
     -
     -
     - BUFx8_ASAP7_75t_L
     -

The top's tree must balance against the insertion inside the block. The
engine's tree is built to the same limit (at most 350 ps), so the top brings
``clk`` to the clock pins of the block and of the engine at the same time.
The difference between the two blocks' mean insertion then comes out of the
465 ps engine budgets. The figures below are late arrivals from the clock
pin, with the 5% derate and without the port's driver. The budget reference
is the mean of early and late arrivals over the registers, from which the
budgets count. The timing models also carry the insertion, as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin.

.. list-table:: Clock insertion, final database of run r24 (ps)
   :header-rows: 1
   :widths: 12 10 26 26 14

   * - clock
     - corner
     - registers, min, mean and max
     - memories, min, mean and max
     - budget reference
   * - ``clk``
     - SS
     - 247.0, 289.7, 307.3
     - 246.7, 260.4, 298.1
     - 270.2
   * - ``clk``
     - FF
     - 160.8, 194.5, 211.8
     - 160.8, 179.5, 207.1
     - 182.0
   * - ``dmp_clk``
     - SS
     - 281.1, 312.5, 322.3
     - 324.8, 326.6, 328.4
     - 291.6
   * - ``dmp_clk``
     - FF
     - 163.7, 185.9, 192.7
     - 188.9, 190.0, 191.1
     - 174.0

The ``clk`` sinks of r24 spread over 60.6 ps at SS, from the earliest
memory (246.7 ps) to the latest register (307.3 ps), and over 51.0 ps at
FF, within the 80 ps skew limit. The memories are clocked ahead of the
registers on purpose, so that their inputs meet the memories' hold time
with few buffers. In r23 the same tree read 91.3 ps at SS, until the route
ECO gave a second driver to the slow net of the northwest quadrant.

Resets and crossings
--------------------

``rst_n`` resets the core domain and ``dmp_rst_n`` the demapper domain. Both
may be asserted asynchronously. Each is synchronized inside, in every domain
that it resets, and every flip-flop resets synchronously. At power-up both
are asserted together for at least four cycles of the slower clock. Either
reset may also be applied alone, for at least four cycles of its own clock,
with the outcome that the interface document gives in its section Resets:

- From the fourth rising edge of ``clk`` after ``rst_n`` falls until it
  rises, no command is issued and ``dec_tvalid`` is low. No codeword starts
  for 16 ``clk`` cycles after it ends.
- ``dmp_tready`` is low from the fourth rising edge of ``dmp_clk`` after
  ``dmp_rst_n`` falls until at least six ``dmp_clk`` cycles after it rises.

``clk`` and ``dmp_clk`` are asynchronous, and the top must not relate them.
Inside the block only these signals cross:

- The full and busy flag of each channel buffer, through two-stage
  synchronizers.
- ``rst_n`` into the demapper domain, through a two-stage synchronizer.
- The header, configuration and sequence number of a buffer, held stable
  while its synchronized full flag is high.

The handed-over functional SDC bounds every crossing and every reset input
by 1.16 ns with ``set_max_delay -ignore_clock_latency`` and drops their hold
checks. A flat timing run at the top must keep these exceptions.

Scan and test
-------------

The block has full scan in 8 chains, stitched by location after placement.
In r23 and r24 the chains hold 723 flip-flops each, 5,784 in all, 242 of them on
``dmp_clk``. The revision adds its halving flag flop to chain 1, which
then holds 724. Chain 0 starts with the ``dmp_clk`` flip-flops
and passes to the ``clk`` ones through its one lockup latch.

- The chains shift at 100 MHz with ``scan_en`` and ``test_mode`` high and
  the tester clock on both ``clk`` and ``dmp_clk``.
- ``test_mode`` bypasses the reset synchronizers, so scan controls the
  resets from the ports. ``scan_en`` opens every clock gate.
- Every scan flop passes its inverted output to the next, so a chain of n
  flip-flops inverts its data n times, and a buffer or inverter from
  repair may sit between two of them. Patterns must be traced from the
  handed-over netlist.
- In functional operation ``scan_en`` and ``test_mode`` must be held low.

Timing of the final database
----------------------------

Setup and hold on the final database of r24, in ps, from the views'
reports:

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 20 34

   * - mode
     - corner
     - setup slack
     - hold slack
     - hold endpoints below 0
   * - func
     - SS
     - +85.8
     - +24.4
     - 0
   * - func
     - FF
     - +356.3
     - +3.3
     - 0
   * - shift
     - SS
     - +4775.7
     - +5.7
     - 0
   * - shift
     - FF
     - +4850.8
     - +7.7
     - 0

The hold margin at FF in the functional mode is thin. Flat timing of a
chip, with the block's netlist and SPEF read in, can read hold inside a
block a few ps worse than the block alone. With +3.3 ps the block leaves
little room for that, so a flat run at the top may show hold misses inside the
block. These would need a hold ECO of the block and a new sign-off run.

In shift mode the case analysis holds ``scan_en`` high, and OpenSTA then
passes no clock edge through a clock gate, so the registers behind the gates
go untimed in these reports (512 endpoints on r24). Sign-off
times them. A flat timing run of shift mode at the top in OpenSTA has the
same gap.
