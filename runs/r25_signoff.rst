r25: make signoff from a clean checkout
=======================================

r25 is ``make signoff NUM_CORES=10`` on a clean clone of commit 063d82f,
in an empty build folder, on the machine of runs r23 and r24 (23:04 to
00:45). It built the base from synthesis to GDS in 1 hour 23 minutes and
ran ``signoff run signoff/bratsk_psu.toml -j 10``, which ended in SIGNOFF
FAIL, so ``make`` stopped before our own checks and before the revision::

   FAIL  slack        33 of 36 items passed
   FAIL  record       15 of 16 items passed
   SIGNOFF FAIL bratsk_psu (not signed off): 27 passed; failed: slack, record
   make: *** [Makefile:372: base-signoff] Error 1

Our own checks then ran by hand on its final database and passed 7 of 7,
and ``make eco`` by hand on its base (below).

The flow does not repeat
------------------------

Every stage of r25 up to the global route had the same inputs as r23's, by
content (the ``.inputs`` stamps are equal), and both ran with NUM_CORES=10
and the router's pinned 12 threads on one machine. The logs agree up to
the end of the clock tree stage, whose last legalization reads::

   r23   [INFO DPL-0022] HPWL after           461871.2 u
   r25   [INFO DPL-0022] HPWL after           461871.0 u

The global route's hold repair inserted 18
buffers in r25 where r23's inserted 717, the detailed route's violations
by iteration were::

   r23   24,564  4,766  4,575  165  2  1  1  0
   r25   24,480  4,896  4,165  148  0

and the route ECO of r25 split no clock net (no register-tree net had a
far load over 20 ps behind its driver), added 7 slew buffers and 126 hold
buffers (161 endpoints, -12.4 ps before repair), 159 cells in all, and
routed again::

   25,785  6,044  4,979  373  92  29  1  0

Where the runs first part was not found. The legalizer's figure above
does not show it: it differs by as much between runs whose placements are
equal, as in r26 and r26b, whose tree stages read 461834.5 and 461834.3 um
on equal DEF files (runs/r26_clean_flow.rst).

Sign-off of the base
--------------------

::

   setup/func/SS  -0.043986 ns, u_decode_core.u_engine_ports.result_data[28]$_DFF_P_/QN
                  to u_decode_core.u_selection_unit.high[3].low[1].compared.ordered$_DFF_P_/D;
                  5 of 13624 endpoints miss, by 0.09005 ns in all
   hold/func/FF   -0.003729 ns, u_decode_core.u_engine_ports.result_data[213]$_DFF_P_/QN
                  to u_decode_core.u_bank_interface.g_bank[8].u_bank.u_macro/wdata_in[21];
                  2 of 13613 endpoints miss, by 0.006824 ns in all
   hold/shift/FF  the same path
   record         setup_slack_ns -0.043986, recorded as 0.085829 (within 0.0233)

Every other check passed, among them electrical (slew), routing, DRC, LVS,
IR and the bench. The figures were power 95.14 mW, cell area 7,405 um² and
wire length 588,850 um.

The worst setup path leaves the engine port register ``result_data[28]``
through five hold buffers before the selection logic. Three of them,
``hold12563``, ``hold12564`` and ``hold12565`` (128 ps together), are the
route ECO's: they are not in the database before it. The route ECO repairs
hold on the extracted wires of the first route, and the nets that its
repair makes have no parasitics there: its log reads::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

in r25, as in r23 and r24. Its hold repair therefore judged the setup cost
of its buffers without their wires, and the second route then routed them.

Route ECO with a placement estimate
-----------------------------------

The route ECO ran again on r25's database from ``5_3_route_shift``, in a
copy of its build folder, with one line added: ``estimate_parasitics
-placement`` ahead of reading the extracted SPEF, so that the nets that
the repairs make take an estimate (commit 994bb4b holds the same line).
``make gds NUM_CORES=10`` (00:46 to 01:32) and ``signoff run
signoff/bratsk_psu.toml -j 8`` (01:32 to 01:51) followed::

   route eco: 0 clock splits
   route eco: 1 slew buffers
   [INFO RSZ-0032] Inserted 119 hold buffers.
   route eco: 147 cells added
   route eco: 290 nets changed
   violations by iteration: 26,038  5,734  4,972  343  90  59  23  9  1  1  1  0

   setup/func/SS  +0.025488 ns, the same path from result_data[28]
   hold/func/FF   +0.002556 ns, u_sequencer.read_address[1] to channel buffer 0 raddr_in[1]
   SIGNOFF FAIL bratsk_psu (not signed off): 28 passed; failed: record

Only ``record`` failed, on setup slack (+25.5 ps against r24's +85.8 ps).
The trial's own checks and revision were not run.

Clock tree and own checks
-------------------------

::

   SS  clk  5574 sinks  251.8  323.3  71.5   latest port_write_word[0]
   FF  clk  5574 sinks  169.5  228.4  58.9
   own checks: 7 of 7 passed, 0 open

The ``clk`` skew is within the 80 ps limit on r25's own route without a
clock split. The northwest quadrant is again the latest, at 323.3 ps.

Revision on r25's base
----------------------

``make eco NUM_CORES=4`` ran by hand on r25's first base (before the
trial). Its routing check was killed by the kernel for memory (25 GB)
while the trial's detailed route ran beside it, and ``make eco`` ran again
from that step and exited 0: 152 cells added, 342 nets routed differently
from the base (135 of them with unchanged pins, no clock net), and 12
markers of the router's checker only on the revision, on M3 and M4 among
the new cells. It was not signed off.

runs/r25_routed.png is the base at 480 px.

What was not run or not checked
-------------------------------

- The revision's sign-off on r25's base, since ``make signoff`` stopped at
  the base.
- No ``make signoff`` has run with the placement estimate of commit
  994bb4b from synthesis on.
- A setup check after the route ECO's hold repair is not in the flow.
