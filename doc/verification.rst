Verification
============

The testbench ``bratsk_psu_tb`` drives one ``bratsk_psu`` with its default
parameters (``LIST_SIZE`` = 13) from the ports alone. It plays the LLR engine, the demapper and
the consumer of decoded bits, and it checks the block against the document
"Interface of bratsk_psu" alone, never against the RTL's own choices. The
stimulus and the expected output come from the reference model through the
vector files in ``tests/cases/`` (see "Reference model", section Vectors).

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - module
     - file
     - job
   * - ``bratsk_psu_tb``
     - ``tb/bratsk_psu_tb.sv``
     - clocks, resets, the phases and traffic of each run, watchdog and
       verdict
   * - ``engine_model``
     - ``tb/engine_model.sv``
     - one SC core per path, a copy of every path's bank stages, the schedule,
       the selection and the engine protocol checks
   * - ``demapper_driver``
     - ``tb/demapper_driver.sv``
     - sends the packets of a case on ``dmp_t*`` with seeded gaps, and
       checks ``dmp_tready`` around demapper resets
   * - ``output_monitor``
     - ``tb/output_monitor.sv``
     - drives ``dec_tready``, checks the AXI4-Stream rules and compares
       every output packet with the expected one
   * - ``bratsk_psu_tb_pkg``
     - ``tb/bratsk_psu_tb_pkg.sv``
     - vector files, the packet rules of the demapper stream, the CRC rule,
       and the ledger of accepted codewords in descriptor order

All bench processes sample the block's outputs and drive its inputs on
the falling edge of their clock, so that nothing races the block's rising
edge. Resets are changed 100 ps after a rising edge. ``clk`` takes its
period from ``+period_ns``. ``dmp_clk`` runs at 2035 ps (1017 ps high,
1018 ps low) with a fixed phase of 370 ps, so the two clocks drift against
each other through every run.

The engine model follows the engine contract. Each core keeps stages 1 to
5 and the partial sums of its path. A command with ``eng_cmd_src`` 0 takes
its parent LLRs from ``eng_rd_data``, one with ``eng_cmd_src`` 1 from the
core's own registers. The result goes back on ``eng_res_data`` exactly two
cycles later. Unused fields and idle cycles carry random data. A frozen
leaf takes bit 0 at once. An information or parity-check leaf waits for
its decision, which is applied before the command that carries it (copy
the parent core, then append the bit). A command without a decision drops
the waiting leaf. The cores are never cleared, so a wrong ``eng_cmd_src``
for N = 32 reads stale stage-5 registers of an earlier codeword.

Beside the cores the model keeps what every path must read from its bank
stages 6 to 9, copied whole from the parent at each decision. This copy
knows nothing of pointers, so it checks the pointer table and crossbar
directly. A selection model recomputes the metrics, the parity registers
and every decision from the leaf LLRs that the cores return. It also keeps
the information bits of every path. After the codeword's last leaf it
applies the CRC rule, with the configuration that the codeword was
accepted with, and picks the sent path from its own final metrics.

Every codeword whose last beat is accepted gets an entry in a ledger, in
descriptor order. An entry is due (it must come out once), dropped (a core
reset took it out, so it must never start again or come out) or open (a
core reset may have taken it, see the readings below). A codeword may start
and come out only when no older entry is still due.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - check
     - rule
     - finding
   * - command order
     - op, ``eng_cmd_src``, stage and offset of every command follow the
       schedule computed from N and the leaf flags
     - R6
   * - decision turnaround
     - after an information leaf in cycle c the next command, with its
       decision, comes exactly in c+6, or c+7 for a g whose parent is a
       bank stage; assertion ``turnaround``
     - R1
   * - command spacing
     - every other command of a codeword follows the previous one in the
       next cycle; a parity-check decision rides on that command
     - R1
   * - decision values
     - parent and bit of every slot against the selection model, slots
       beyond the list (own slot, 0)
     - R3, R4
   * - read data
     - ``eng_rd_data`` of every active core on every command with
       ``eng_cmd_src`` 0, against the channel or the path's bank stages
     - R2, R5
   * - survivor pairs
     - no codeword starts while two earlier codewords have not had their
       last output beat accepted
     - R7
   * - output
     - every packet bit-exact with ``dec_tlast`` on its last beat, found by
       tag in the reset phases; nothing extra, nothing missing
     - all
   * - order
     - a codeword starts, and its output comes, only after every older due
       codeword; assertions ``start_order`` and ``output_order``
     - R13
   * - dropped codewords
     - a codeword that a core reset dropped never starts again and never
       comes out
     - R14
   * - reset hold-off
     - no codeword starts in the 16 ``clk`` cycles after ``rst_n`` is
       released; assertion ``reset_hold_off``
     - R14
   * - final path
     - slot and ``crc_pass`` of every status beat, and every payload bit,
       against the bench's own final metrics and CRC; assertions
       ``final_path`` and ``final_payload``
     - R12, R15
   * - AXI4-Stream
     - ``dec_t*`` hold until taken; no two LLR or flag beats of a codeword
       accepted on consecutive ``dmp_clk`` edges
     -
   * - resets
     - no command and ``dec_tvalid`` low while ``rst_n`` is asserted;
       ``dmp_tready`` low while ``dmp_rst_n`` is asserted and for six
       ``dmp_clk`` cycles after
     - R5
   * - free buffer
     - while fewer than two codewords wait in buffers or decode, a refused
       beat is taken within 40 ``dmp_clk`` cycles
     - R7
   * - both buffers held
     - ``dmp_tready`` low whenever both buffers are held; a buffer counts as
       held from the acceptance of its codeword's last beat while the
       codeword waits, and from its first command to its last channel LLR
       read; check ``both_held``
     - R7
   * - throughput
     - ``FIGURE codeword_cycles``, the largest count from one codeword's
       first command to the next one's, for back-to-back N = 1024 codewords
       with the next one already in a buffer and ``dec_tready`` high; more
       than 6,200 fails
     - R1, R2
   * - idle clocks
     - no macro clock runs for more than 64 edges in a row while neither
       of the macro's enables is set; checked in the macro models
     -

A failed check prints an ``ERROR`` line, and the run ends with
``BENCH FAIL``. Every run has a watchdog: it fails after 30,000 cycles
without a command, a beat or an output, and after a cycle budget derived
from the case of each phase. The idle clock check is not the bench's own.
It sits in the simulation models of the macros (see "Idle clock check"
below) and stops the run with ``$error``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 14 43 15

   * - plusargs
     - case
     - traffic
     - finding
   * - ``+test=workload``
     - workload
     - six N = 1024, K = 512, L = 13 codewords back to back, no gaps,
       ``dec_tready`` high; gives the activity for power
     - R1, R2
   * - ``+test=lists``
     - lists
     - list sizes 13, 1, 12, 3, 13, 4, 1, 13 back to back
     - R3
   * - ``+test=lengths +seed=3``
     - lengths
     - N = 1024, 32, 64, 1024, 32, 128, with 30% random gaps on
       ``dmp_tvalid``
     - R3, R6
   * - ``+test=crc6pc +stall=30``
     - crc6pc
     - CRC6 codes with parity-check bits of 1, ``dec_tready`` low 30% of
       the cycles
     - R4
   * - ``+test=ksmall +seed=5``
     - ksmall
     - smallest and largest K for each CRC, with gaps
     -
   * - ``+test=failing +seed=2 +stall=50``
     - failing
     - a codeword that fails the CRC, then a good one
     -
   * - ``+test=permutation``
     - permutation
     - N = 1024 codewords whose selections at leaves 32k-1 move paths
     - R2
   * - ``+test=backpressure``
     - backpressure, handover
     - the phases ``backpressure`` and ``buffers_held``, in this order
     - R7
   * - ``+test=malformed +seed=7 +stall=20``
     - malformed
     - configuration and malformed packets between codewords, with gaps
       and output stalls
     -
   * - ``+test=resets +test_mode``
     - resets
     - the phases ``core_reset``, ``dmp_reset``, ``reset_order``,
       ``core_reset_waiting`` and ``core_reset_short``, in this order
     - R5, R13, R14
   * - ``+test=list_one``
     - lists
     - a list size 1 codeword straight after power-up, then one of the
       full list size, then list size 1 again
     - R8
   * - ``+test=final_path``
     - tail, interleaved
     - the phases ``tail`` and ``interleaved``, in this order
     - R12, R15

Every run also carries ``+idle_clock_limit=64``, which turns on the idle
clock check of the macro models. Sign-off accepts at most twelve runs, so
the reset scenarios share one run and the two cases of the final path
share another. Such a run plays its phases one after another. Each phase
starts with a power-up reset of both domains and ends with the same checks
as a run of its own. The case, the ledger, the seeded gaps and stalls and
the bench's noise all start again with the phase. ``dmp_clk`` is stopped
low while both domains are in reset and restarted on a falling edge of
``clk``, so every phase sees the two clocks and the power-up sequence with
the phases they have at time 0. Every phase can also be started alone by
its name (for example ``+test=reset_order``), and it then runs cycle for
cycle as it does inside its run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 49 15

   * - phase
     - case
     - traffic
     - finding
   * - ``backpressure``
     - backpressure
     - four codewords, ``dec_tready`` low for two codeword times from the
       first output beat; ``dmp_tready`` must hold the demapper back
       during the stall
     - R7
   * - ``buffers_held``
     - handover
     - a codeword of N = 512 decodes while one of N = 32 is streamed into
       the other buffer without gaps. From the edge after the short
       codeword's last beat a configuration packet is offered, and in the
       next round a codeword descriptor. No beat may be taken before the
       long codeword's last channel LLR read. Each packet type is played
       with the long codeword in buffer 0 and in buffer 1
     - R7
   * - ``core_reset``
     - resets
     - ``rst_n`` alone in mid-decode with two codewords waiting, during an
       output packet, at a codeword's first command, and while idle. The
       demapper side keeps sending, and a held last beat or
       ``dec_tready`` comes in the first cycle after the reset. With
       ``+test_mode`` a fifth reset follows in mid-decode with
       ``test_mode`` high, so the reset comes straight from the port.
       ``test_mode`` goes low again in the reset before the next phase
     -
   * - ``dmp_reset``
     - resets
     - ``dmp_rst_n`` alone on the edge of a codeword's second-last beat
       and 0, 1, 2, 3, 4, 5 and 7 ``dmp_clk`` edges after its last beat,
       with the core idle and with the core decoding another codeword; a
       beat is offered in the first cycle after each reset
     - R5
   * - ``reset_order``
     - resets
     - ``dmp_rst_n`` alone while the core decodes buffer 0 and buffer 1 is
       free, then two codewords, and the same with the buffers swapped;
       ``rst_n`` alone with both buffers full and both survivor pairs held
       by ``dec_tready`` low, the older codeword first in buffer 1 and then
       in buffer 0; ``rst_n`` alone while the core decodes buffer 0 and the
       writer fills buffer 1, and once that codeword is full with another
       waiting
     - R13
   * - ``core_reset_waiting``
     - handover
     - ``rst_n`` alone while a codeword of N = 64 decodes and one of N = 32
       waits full in the other buffer. The reset falls just after the edge
       of cycle c-4, c-3 or c-2, where c is the last command of the N = 64
       codeword, and lasts 6 to 20 cycles, in both buffer arrangements
       (90 resets). The waiting codeword must come out exactly once and
       bit-exact after the hold-off, and the N = 64 codeword must be
       dropped
     - R14
   * - ``core_reset_short``
     - resets
     - a 4-cycle ``rst_n`` alone while a codeword of N = 256 decodes, the
       next one waits in the other buffer and a third waits for a buffer.
       The reset is placed from 4 cycles before to 15 cycles after the last
       command of the N = 256 codeword, one reset per codeword, so it falls
       in the first cycles after the core takes the waiting codeword. The
       sweep runs twice, with the taken codeword in buffer 1 and then in
       buffer 0 (40 resets)
     - R14
   * - ``tail``
     - tail
     - back-to-back codewords whose last leaf decides the sent path, and
       shortened codes whose last leaves are frozen
     - R15
   * - ``interleaved``
     - interleaved
     - CRC24C codewords with ``interleave``, ``crc_ones`` and ``rnti`` in
       several settings, a codeword with K above 164 that is malformed
       under ``interleave``, and CRC11 and CRC24C codewords around it
     - R12

``core_reset_short`` comes last in its run, and ``interleaved`` after
``tail``, because on the earlier RTL the engine model lost track in these
two phases and an RTL assertion then ended the simulation. The phases
before them still report their own errors. ``core_reset_waiting`` runs
before ``core_reset_short`` for the same reason: on an RTL that loses the
waiting codeword, ``core_reset_short`` ends on the watchdog.

The reset phases send the same codewords several times, so they find the
expected packet by tag. Every run checks the order against the ledger.
After a core reset every codeword that had its first command and whose
output is not complete must stay out, and every other accepted codeword
must come out exactly once, in descriptor order. A packet cut by the
demapper reset is sent again from its descriptor, as a demapper would.

Readings of the interface
-------------------------

Where the interface document leaves room, the bench takes these readings:

- Each reset port passes a two-stage synchronizer and the ports are
  registered, so "while it is asserted" is checked from the fourth sample
  after the reset port falls. Commands in the first three samples are
  still checked against the schedule.
- The demapper drops ``dmp_tvalid`` while ``dmp_rst_n`` is asserted. A beat
  taken on the edge just before the reset was raised counts as accepted
  before it.
- A codeword whose first command is seen in the first or second sample
  after ``rst_n`` falls has held its busy flag for at least two ``clk``
  cycles (2.3 ns) when the reset acts, longer than a ``dmp_clk`` period
  (2.03 ns), so the writer has seen it and the codeword is dropped. One
  whose first command is seen in the third sample may have held it for a
  single cycle, too short for the writer to see, so it may start again
  after the reset and come out once. In test mode the reset acts two
  cycles earlier, and no run places a test-mode reset near a start.
- The hold-off of 16 ``clk`` cycles is counted from the first sample with
  ``rst_n`` high. The synchronizer only delays the release inside.
- Descriptors are judged with the configuration in force along the stream,
  because ``interleave`` limits K. The reset cases contain no
  configuration packets.
- The survivor pair of a codeword is held from its first command to the
  acceptance of its last output beat.
- Only leaf N-1 goes without a decision. When frozen leaves follow the
  last information leaf, its decision is still due in c+6 (case
  ``malformed`` has such a codeword).
- At a parity-check leaf the decision of a slot beyond the active list is
  (own slot, 0).
- A descriptor's list size may run from 1 to ``LIST_SIZE``, so with the
  default of 13 a list size of 14 to 16 makes the packet malformed.

Results
-------

We built the bench with Verilator 5.046 and the flags of the sign-off
bench build (``--binary --timing``, timescale 1ns/1ps, ``--x-initial
unique``, C++ at -O1) on three build threads. Every run of ``design.json``
was started from the project root with ``+verilator+seed+1``, and
``+period_ns=1.16257`` last. Two RTL versions were run: ``rtl/`` with the
changes for R12 to R15, and the RTL before those changes (revision
dcbcdcf) with the same bench and the same vectors. On ``rtl/`` all twelve
runs pass. The wall times below are Verilator's own. Sign-off with
``--only lock,design,bench`` passed all three groups (SIGNOFF PARTIAL,
since the other checks were left out) and counted 11.0 s of RTL
simulation for the twelve runs, against its limit of 40 s. The runs from
random and all-ones starts (``+verilator+rand+reset+2`` and ``+1``), which
the first twelve runs passed before, were not repeated.

.. list-table::
   :header-rows: 1
   :widths: 34 10 13 15 8 20

   * - run
     - verdict
     - clk cycles
     - codeword_cycles
     - wall s
     - earlier RTL
   * - ``+test=workload``
     - pass
     - 39,064
     - 6163
     - 1.62
     - pass
   * - ``+test=lists``
     - pass
     - 12,067
     -
     - 0.36
     - pass
   * - ``+test=lengths +seed=3``
     - pass
     - 15,208
     -
     - 0.51
     - pass
   * - ``+test=crc6pc +stall=30``
     - pass
     - 4,500
     -
     - 0.17
     - pass
   * - ``+test=ksmall +seed=5``
     - pass
     - 28,268
     - 3707
     - 0.89
     - pass
   * - ``+test=failing +seed=2 +stall=50``
     - pass
     - 3,624
     -
     - 0.12
     - pass
   * - ``+test=permutation``
     - pass
     - 18,496
     - 6163
     - 0.65
     - pass
   * - ``+test=backpressure``
     - pass
     - 16,526
     -
     - 0.60
     - pass
   * - ``+test=malformed +seed=7 +stall=20``
     - pass
     - 5,650
     -
     - 0.20
     - pass
   * - ``+test=resets +test_mode``
     - pass
     -
     -
     - 4.97
     - fail, stopped
   * - phase ``core_reset``
     - pass
     - 6,073
     -
     -
     - fail (3)
   * - phase ``dmp_reset``
     - pass
     - 32,652
     -
     -
     - pass
   * - phase ``reset_order``
     - pass
     - 19,100
     -
     -
     - fail (7)
   * - phase ``core_reset_short``
     - pass
     - 90,054
     -
     -
     - fail, stopped
   * - ``+test=list_one``
     - pass
     - 5,015
     -
     - 0.16
     - pass
   * - ``+test=final_path``
     - pass
     -
     -
     - 0.73
     - fail, stopped
   * - phase ``tail``
     - pass
     - 4,601
     -
     -
     - pass
   * - phase ``interleaved``
     - pass
     - 16,738
     -
     -
     - fail, stopped
   * - all twelve runs
     -
     -
     -
     - 10.98
     -

The clk cycles of a phase are counted from its own power-up. Every phase
gave the same count as when it was started alone, and the same notes and
errors shifted by one constant time, on ``rtl/`` and on the earlier RTL
alike.

On the earlier RTL the phases for R12 to R14 fail, as expected of an RTL
without those rules:

- ``core_reset``: the codewords after the three resets that have one
  waiting start 6, 12 and 4 cycles after ``rst_n`` is released
  ("codeword starts 6 cycles after the core reset ends, expected at least
  16").
- ``reset_order``: both parts with two full buffers across ``rst_n`` take
  the newer codeword first ("codeword N=128 K=80 L=13 tag=cb starts
  before N=128 K=30 L=3 tag=c8, which was accepted earlier", and the same
  for c7 and c4), and three restarts break the hold-off. The two
  ``dmp_rst_n`` parts pass.
- ``core_reset_short``: after the first reset the core starts the third
  codeword ahead of the one it was taking ("codeword N=64 K=20 L=4 tag=c1
  starts after a younger one, although a core reset either dropped it or
  left it due first"). The engine model cannot place that start and stops
  answering, so the RTL's own assertion at line 599 of
  ``rtl/decode_core.v`` ends the simulation without a verdict. The run
  ``resets`` stops there with 12 errors, 10 of them from its first three
  phases.
- ``interleaved``: the status beats of tags 81 to 85 name the wrong slot
  (tag 81 gives 001d0081, expected 001d0d81), the K = 200 descriptor is
  taken as good, and the simulation stops at the same RTL assertion after
  "a codeword starts while no codeword waits in a buffer". The ``tail``
  phase before it passes.

On the RTL of commit 3483f73, before the channel hand-over was mended,
the hand-over checks fail:

- ``both_held`` fails in every run, because that RTL raises
  ``dmp_tready`` one cycle after a codeword's last beat while the other
  buffer is held.
- ``buffers_held`` fails in all four rounds ("configuration packet
  accepted 2 dmp_clk cycles after the last beat of N=32 K=20 L=13 tag=92,
  while both channel buffers are held", and the same for the descriptor
  of tag 93).
- ``core_reset_waiting`` loses the waiting codeword in 59 of the 90
  resets: 29 of 30 falling after cycle c-3, 30 of 30 after c-2 and none
  after c-4 ("waited full across a core reset of 6 cycles that fell after
  cycle c-3 ... and did not come out"). A copy with only the
  ``dmp_tready`` mend fails this phase alone, with the same 59 errors.

On ``rtl/`` the waiting codeword comes out after 30 of 30 resets at each
of the three positions, and ``buffers_held`` holds the next packet back
for 619 to 620 ``dmp_clk`` cycles in every round.

``tail`` passes on the earlier RTL too, so its selection already took the
final metrics after a frozen or parity-check last leaf. The phase and the
``final_path`` assertion were seen to fail on a broken copy (table below).

In the ``core_reset_short`` phase on ``rtl/``, 32 of the 40 resets acted after the
taken codeword's first command had been seen, and that codeword stayed
out. Six acted before the command reached the port, and each of those
codewords was decoded after the reset and came out once. Two acted in its
third sample, the case that the readings leave open. The codewords came
out in order. The bench checked the status beat of 66 packets in
that phase, 8 in ``tail`` and 4 in
``interleaved`` against its own final metrics. The other six codewords of
``interleaved`` are interleaved CRC24C and are checked against the
expected beats only.

The workload figure of 6163 cycles equals the model's count
(3584 + 5·511 + 24) and is 37 below the limit. ``ksmall`` measures only
its back-to-back pair at small K, and ``lengths`` has no back-to-back
N = 1024 pair, so it prints no figure.

Sign-off's coverage check over the first twelve runs gave 100% of the RTL's
lines (866) and 99.8% of its branches (418 of 419) before the test-mode
reset was added to ``core_reset``. The branch left was the ``test_mode``
side of the reset synchronizer. With that reset both reach 100% (table
below).

Mutants
~~~~~~~

We ran sign-off's function checks on the current RTL with the twelve runs
of ``design.json`` (``signoff run signoff/bratsk_psu.toml --only
lock,design,bench,coverage,mutants -j 3``). Without the idle clock check
the mutant draw caught 29 of 30 mutants and 19 of 20 in control logic.
With it, every group passed (SIGNOFF PARTIAL, since the other checks were
left out). The revision's configuration, signoff/bratsk_psu_eco.toml, was
run the same way after ``make eco-rtl``, and its draw is the same:

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - figure
     - limit
     - base
     - revision
   * - mutants caught, all
     - 26 of 30
     - 30 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20
   * - lines and branches covered
     - 90% and 90%
     - 100% of 1,089 and 100% of 599
     - 100% of 1,091 and 100% of 601
   * - RTL simulation of the twelve runs
     - 40 s
     - 11.6 s
     - 10.4 s
   * - ``codeword_cycles`` (``workload``)
     - 6,200
     - 6,163
     - 6,163

These figures are from commit 16385b5, the base's with ``-j 2`` beside a
layout run and the revision's with ``make eco-function NUM_CORES=2``. The
simulation time follows the load of the machine. The mutant tool reads the RTL with Yosys
and simulates the macro models of macros/ as they are, without mutants. An
earlier draw, with sixteen runs and the vectors from before codewords 64,
8a and e8, caught 26 of 30. A draw before that had failed every run on the
RTL as the mutant tool reads it, at the first bank read of slot 1 after a
selection, because the indexed write ``pointer[4*own_slice +: 4]`` in
``pointer_table`` took effect only for stage 6 there. The RTL now writes
each slice on its own.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - survivor of a draw
     - answer
   * - ``select_source[144]`` stuck at 0 in the crossbar select of
       ``pointer_table``, so slot 11 reads bank 0 when it takes the rows
       of slot 1
     - codeword 64 of ``permutation``
   * - bit 20 of the step weight stuck at 0 in the remainder update of
       slot 10 in ``survivor_record``
     - codeword 8a of ``interleaved``
   * - bit 2 of slot 0's final metric (``end_metric[2]``) stuck at 0
     - codeword e8 of ``tail``
   * - the enable of bank 10's clock gate stuck at 1 in ``clock_gate``
     - the idle clock check, in every run
   * - ``result_valid`` stuck at 1 in ``result_leaf & result_valid`` in
       ``decode_core``
     - none, it survives

The bank read that falls in the cycle in which a selection writes the
pointer rows goes through the copied entries, and it belongs to the first
g after a waiting leaf. The first mutant shows only when slot 11 takes slot 1 there,
slot 1's row names a bank other than bank 0 for the parent stage, and the
first parent word differs between the two banks. None of the waiting
leaves of the first three ``permutation`` codewords meets all three.
Codeword 64 (N = 512, K = 256, L = 13) meets them at leaf 159, and the
generator asserts it from the parent stages of the paths, without
pointers.

Each slot keeps its own CRC remainder, and a remainder bit is checked only
in a slot that must pass with that bit set in its target. Without leading
ones the target is the RNTI, which leaves bits 23:16 at 0. Codeword 8a
(N = 128, K = 80, leading ones, RNTI 0x9B47) passes in slot 10 alone, and
the remainder of its leading ones has bit 20 set.

Slot 0's final metric is 0 whenever the last leaf is an information leaf,
so its bits can decide the path only when frozen leaves follow the last
information leaf. Codeword e8 (N = 64, K = 24, L = 13, last four leaves
frozen, ``crc_select`` 0) ends with slot 0 at 31 and slot 9 at 28. With
bit 2 lost, slot 0 reads 27 and is sent instead of slot 9.

We applied each of the three faults by hand to a copy of ``rtl/`` and ran
the run that plays the new codeword, once with the new vectors and once
with the vectors from before them. The bench build had the flags of
sign-off's bench build.

.. list-table::
   :header-rows: 1
   :widths: 24 14 44 18

   * - fault
     - run
     - first error with the new vectors
     - earlier vectors
   * - ``select_source[144]`` masked in ``copied`` of ``pointer_table``
     - ``permutation``
     - read data of core 11 at g stage 5 offset 0 src 0, LLR pair 0: got
       -12/2, expected 0/2 (tag 64, leaf 159)
     - pass
   * - bit 20 masked in the remainder update of slot 10
     - ``final_path``
     - output of tag 8a beat 0: got 000e008a, expected 000e298a (slot 0
       sent with crc_pass 0 instead of slot 10)
     - pass
   * - bit 2 of ``end_metric`` cleared where ``context_metric`` is
       written
     - ``final_path``
     - output of tag e8 beat 0: got 000340e8, expected 000365e8 (slot 0
       sent instead of slot 9)
     - pass

The second and third copies also fail the ``interleaved`` and ``tail``
phases run alone (``+test=interleaved``, ``+test=tail``), with the same
errors. On ``rtl/`` all twelve runs of ``design.json`` pass with the new
vectors, in 9.4 s together. The new codewords add 2,659 cycles to
``permutation`` and 804 to ``final_path``.

Idle clock check
~~~~~~~~~~~~~~~~

Every LLR bank has its own clock enable ("Bratsk-PSU specification",
section Units), every macro is clocked through its own clock gate (section
Clock tree), and a gate opens while its domain is in reset (section
Clocks, resets and modes). We read this as a rule that a bank's clock
pulses only in a cycle with an access to that bank, or in reset. The
documents do not state it in these words. A gate held open changes no
port, because the macro reads and writes only under its enables, so the
bench cannot see it from the ports. The macros are simulated from our own
models in macros/, in the bench, in the mutant runs and in sign-off's
gate-level runs, so the check sits in the models.

A model sees its pins and not the reset, and the RTL clocks every macro
without an access for as long as its domain is in reset. The models
therefore count the clock edges in a row at which neither enable is set,
and raise ``$error`` when such a run is longer than the limit given by
``+idle_clock_limit``. A pause of the clock, longer than 1.5 times the
shortest gap seen at that pin, ends a run. Either enable counts for both
clock pins of a register file, because a bank drives both pins from one
gate. Without the plusarg the check is off. The four-state reset check
and the scan shift simulation use the same models without it, because
``scan_en`` opens every gate.

We measured the runs with a copy of the models that also read the bench's
reset ports. In all twelve runs no macro (banks, channel buffers and
survivor memories) saw an edge without an access later than four cycles
after its domain's reset port was released. The longest runs were 21
edges at power-up and 36 at the power-up between two phases, so the limit
of 64 leaves room above them. Every phase ends with 300 quiet cycles, so a
gate held open is found in every run. Sign-off's mutant check caught it
on the run ``failing``, started from all ones, with "read clock ran 65
edges without an access" in ``g_bank[10]`` at 76 ns. In the gate-level
runs the gates are library cells without delays, which pass the same
edges, and from a random start the enables can only end a run early.
The gate-level runs were not part of this check.

``result_valid``
~~~~~~~~~~~~~~~~

The interface gives the result of a command in cycle c on ``eng_res_data``
in cycle c+2 with ``eng_res_valid`` high ("Interface of bratsk_psu",
section Engine contract, Commands), and its port table calls
``eng_res_valid`` the result of the command two cycles earlier. Nothing
says what the block does when ``eng_res_valid`` is low in a cycle where a
result is due, or high in one where none is. The mutant differs from the
RTL only in the first case, and only for a leaf, because ``result_leaf``
marks the cycle in which a leaf's result is due. The RTL asserts
``result_valid`` whenever a result is due (line 610 of
``rtl/decode_core.v``). A copy of the engine model, not kept, that
withheld ``eng_res_valid`` on one leaf result (the 11th or the 601st of
``lists``) stopped both the RTL and the mutated copy at that assertion, so
a run with it cannot pass on the design.

Two other ways to reach the mutant's case through the ports were looked
for, by reading ``rtl/decode_core.v``, and were not run. A reset between a
leaf command and its result cannot leave ``result_leaf`` set without a
result: ``port_leaf``, ``engine1_leaf``, ``engine2_leaf`` and
``result_leaf`` are all cleared by the core reset, so after a reset the
pipeline holds no leaf until the sequencer sends a new command, whose
result the engine gives with ``eng_res_valid`` high. Scan and test mode do
not reach it in a functional run, because the interface asks that
``scan_en`` and ``test_mode`` be low in functional operation ("Interface of
bratsk_psu", section Ports), and the mutant changes only the selection
unit's view of a result. Under the engine contract ``result_leaf`` high
implies ``result_valid`` high, so the mutant and the RTL agree on every
input that the interface allows. The mutant stays a survivor until the
interface defines a case with a leaf result due and ``eng_res_valid``
low; defining one would add behaviour to the design, which is not done to
remove a mutant.

Bad inputs
~~~~~~~~~~

Each check below was seen to fail on a bad input. The broken copies were
made under ``build/`` and never kept. Those named with a phase were run
while the phase was still a run of its own, and they were not run again
after the merge. Only the earlier RTL was run on the merged runs. The
copies for the idle clock check were made outside the checkout, built with
sign-off's bench flags and run on every run of the design file named.

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - bad input
     - run or phase
     - first error
   * - ``lists.expect.hex`` with one status bit flipped
     - lists
     - output of tag 32 beat 0: got 001d4132, expected 001f4132
   * - sequencer without the permutation wait
     - permutation
     - decision of information leaf 127 at cycle 6 after the leaf,
       expected 7; then read data of core 1 at g stage 7
   * - sequencer with ``eng_cmd_src`` 1 on stage-4 channel reads
     - lengths
     - codeword starts with f stage 4 offset 0 src 1
   * - survivor record with a pair always free
     - backpressure
     - codeword tag b3 starts while 2 earlier codewords still hold
       survivor pairs; then tag b2 sent with the wrong status
   * - channel input whose full flags clear on ``dmp_rst_n`` alone
     - dmp_reset
     - decision of leaf 27 of tag cb: slot 3 gets (3, 0), expected (1, 1),
       the list size of another header
   * - channel input that starts a codeword only when both buffers are
       free
     - workload
     - dmp_tready low for 40 dmp_clk cycles while a channel buffer is free
   * - the earlier RTL (revision dcbcdcf)
     - core_reset, reset_order, core_reset_short, interleaved
     - see the list above
   * - selection unit that takes the final metrics of a frozen or
       parity-check last leaf from before its update
     - tail
     - output of tag e4 beat 0: got 000940e4, expected 000945e4; status of
       tag e4 sends slot 0 with crc_pass 0, the metrics after the last leaf
       give slot 1 with crc_pass 1 (also e5 and e6)
   * - channel input that takes buffer 1 first when both are full
     - reset_order
     - codeword N=64 K=12 L=13 tag=c7 starts before N=64 K=30 L=1 tag=c4,
       which was accepted earlier
   * - channel input without the 16-cycle hold-off after a core reset
     - core_reset_short
     - codeword starts 6 cycles after the core reset ends, expected at
       least 16, at every one of the 40 resets and nothing else
   * - RTL copy with the enable of bank 10's clock gate tied to 1 in
       ``bank_interface``
     - every run of ``design.json``
     - read clock ran 65 edges without an access, in ``g_bank[10]`` at
       75 ns, after the power-up reset
   * - the same change in the revision's patched RTL
     - every run of ``eco/design.json``
     - the same error at the same time
   * - ``+idle_clock_limit=35``, one edge below the longest run
     - resets
     - clock ran 36 edges without an access, in survivor memory 0 at
       7,107 ns, the power-up before ``dmp_reset``
   * - ``+idle_clock_limit=20``
     - workload
     - clock ran 21 edges without an access, in survivor memory 0 at
       24 ns, the power-up reset

Not checked
-----------

- Scan shift, with ``scan_en`` held at 0. ``test_mode`` is high only in
  the last reset of the ``core_reset`` phase.
- Unknown values: Verilator has two states. The four-state reset check
  is the Icarus simulation in ``tests/reset/``. Sign-off's gate-level runs
  from random and all-ones starts cover reset from a random state.
- ``eng_rd_data`` of cores beyond the active list, and on commands with
  ``eng_cmd_src`` 1.
- When exactly ``dmp_tready`` falls for lack of a free buffer, beyond the
  rules listed above. ``both_held`` ends a buffer's hold at the
  codeword's last channel LLR read, because the flag reads and the
  handshake do not reach the ports, so a block that frees a buffer too
  early after that read passes. A codeword whose first command is seen
  in the third sample after a core reset is not counted as holding a
  buffer. The ``free buffer`` check counts the codeword in decode as
  holding its buffer to its last command.
- That ``dmp_tready`` rises within three ``dmp_clk`` cycles of a buffer
  becoming free, and the first-command bound after a codeword's last
  beat.
- The phase of ``dmp_clk`` at the resets of ``core_reset_waiting`` is
  not set. It drifts from reset to reset.
- ``LIST_SIZE`` other than its default. The bench's ``PATHS`` must equal it.
- The ``halve`` flag beyond its echo in the status beat.
- The bench has no interleaver table, so interleaved CRC24C codewords are
  left out of ``final_path`` and ``final_payload`` and checked against the
  expected beats alone.
- The refill hazard of R14 itself, a buffer taken again on a stale full
  flag while the writer refills it, was not reached. The copy without the
  hold-off failed only on ``reset_hold_off``, in these 40 resets and in a
  longer sweep of 60 resets at the offsets -4 to 0 with the taken codeword
  in either buffer. ``core_reset_short`` therefore shows the hold-off and
  the drops at the ports, not the hazard that they prevent.
- The idle clock check cannot tell a reset from a gate held open, only a
  long run of idle edges from a short one. A gate that opens for up to 64
  cycles at a time without an access passes, for example one that stays
  open for a cycle after every access.
- ``eng_res_valid`` low while a result is due. The interface does not say
  what the block does then, and the RTL asserts that it never happens.
- Assertions inside the RTL are not the bench's. From a random or
  all-ones start, those in ``pointer_table`` and ``bank_interface`` fire
  at the first clock edge, before the reset synchronizer has filled, so
  RTL runs with random initial values need them left out.
