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
     - clocks, resets, the traffic of each run, watchdog and verdict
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
     - vector files, the packet rules of the demapper stream, and the
       bookkeeping of codewords between buffer and output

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
and every decision from the leaf LLRs that the cores return.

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
     - every packet bit-exact with ``dec_tlast`` on its last beat, in order
       (by tag in the reset runs); nothing extra, nothing missing
     - all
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
   * - throughput
     - ``FIGURE codeword_cycles``, the largest count from one codeword's
       first command to the next one's, for back-to-back N = 1024 codewords
       with the next one already in a buffer and ``dec_tready`` high; more
       than 6,200 fails
     - R1, R2

A failed check prints an ``ERROR`` line, and the run ends with
``BENCH FAIL``. Every run has a watchdog: it fails after 30,000 cycles
without a command, a beat or an output, and after a cycle budget derived
from the case.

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
     - backpressure
     - four codewords, ``dec_tready`` low for two codeword times from the
       first output beat; ``dmp_tready`` must hold the demapper back
       during the stall
     - R7
   * - ``+test=malformed +seed=7 +stall=20``
     - malformed
     - configuration and malformed packets between codewords, with gaps
       and output stalls
     -
   * - ``+test=core_reset +test_mode``
     - resets
     - ``rst_n`` alone in mid-decode with two codewords waiting, during an
       output packet, at a codeword's first command, and while idle. The
       demapper side keeps sending, and a held last beat or
       ``dec_tready`` comes in the first cycle after the reset. With
       ``+test_mode`` a fifth reset follows in mid-decode with
       ``test_mode`` high, so the reset comes straight from the port
     -
   * - ``+test=dmp_reset``
     - resets
     - ``dmp_rst_n`` alone on the edge of a codeword's second-last beat
       and 0, 1, 2, 3, 4, 5 and 7 ``dmp_clk`` edges after its last beat,
       with the core idle and with the core decoding another codeword; a
       beat is offered in the first cycle after each reset
     - R5
   * - ``+test=list_one``
     - lists
     - a list size 1 codeword straight after power-up, then one of the
       full list size, then list size 1 again
     - R8

The reset runs match outputs by tag, since the order of codewords that
wait in buffers is free across a reset. In ``core_reset`` a codeword that
had started before the reset may be missing, and every other accepted
codeword must come out exactly once. In ``dmp_reset`` every codeword whose
last beat was accepted must come out exactly once. A packet cut by the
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
- After a core reset, a codeword that had already had its first command
  may be lost. A codeword still waiting in a full buffer must come out.
- The survivor pair of a codeword is held from its first command to the
  acceptance of its last output beat.
- A channel buffer is held from the acceptance of a codeword's last beat
  to the codeword's last command, since the leaf flags are read from it
  up to the end.
- Only leaf N-1 goes without a decision. When frozen leaves follow the
  last information leaf, its decision is still due in c+6 (case
  ``malformed`` has such a codeword).
- At a parity-check leaf the decision of a slot beyond the active list is
  (own slot, 0).
- A descriptor's list size may run from 1 to ``LIST_SIZE``, so with the
  default of 13 a list size of 14 to 16 makes the packet malformed.

Results
-------

``signoff run signoff/bratsk_psu.toml --only design,bench`` builds the
bench with Verilator 5.046 on the RTL of ``rtl/`` and runs it from the
project root. All twelve runs pass, in 4.6 s of CPU time together. The
same runs also pass from random and all-ones starts
(``+verilator+rand+reset+2`` and ``+1``) once the RTL's own assertions are
left out (see the last section).

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 18 14

   * - run
     - verdict
     - clk cycles
     - codeword_cycles
     - CPU s
   * - ``+test=workload``
     - pass
     - 39,062
     - 6163
     - 0.83
   * - ``+test=lists``
     - pass
     - 12,065
     -
     - 0.31
   * - ``+test=lengths +seed=3``
     - pass
     - 15,202
     -
     - 0.40
   * - ``+test=crc6pc +stall=30``
     - pass
     - 4,499
     -
     - 0.13
   * - ``+test=ksmall +seed=5``
     - pass
     - 28,266
     - 3707
     - 0.82
   * - ``+test=failing +seed=2 +stall=50``
     - pass
     - 3,624
     -
     - 0.10
   * - ``+test=permutation``
     - pass
     - 18,494
     - 6163
     - 0.45
   * - ``+test=backpressure``
     - pass
     - 16,522
     -
     - 0.50
   * - ``+test=malformed +seed=7 +stall=20``
     - pass
     - 5,649
     -
     - 0.16
   * - ``+test=core_reset +test_mode``
     - pass
     - 6,022
     -
     - 0.10
   * - ``+test=dmp_reset``
     - pass
     - 32,618
     -
     - 0.65
   * - ``+test=list_one``
     - pass
     - 5,013
     -
     - 0.15

The workload figure of 6163 cycles equals the model's count
(3584 + 5·511 + 24) and is 37 below the limit. ``ksmall`` measures only
its back-to-back pair at small K, and ``lengths`` has no back-to-back
N = 1024 pair, so it prints no figure.

Sign-off's coverage check over the twelve runs gave 100% of the RTL's
lines (866) and 99.8% of its branches (418 of 419) before the test-mode
reset was added to ``core_reset``. The branch left was the ``test_mode``
side of the reset synchronizer.

The mutant check passes with 27 of 30 mutants caught (the bar is 26) and
18 of 20 in control logic, and coverage reaches 100% of lines and branches.
Before the test-mode reset was added to ``core_reset`` the check caught 26
of 30. Before that commit every run
failed on the RTL as the mutant tool reads it, at the first bank read of
slot 1 after a selection, because the indexed write
``pointer[4*own_slice +: 4]`` in ``pointer_table`` took effect only for
stage 6 there. The RTL now writes each slice on its own. The survivors
of the earlier draw were:

- the buffer turn of ``channel_input``, twice, which only changes which
  free buffer is filled and shows at no port;
- a bank clock-gate enable held at 1, which only costs power;
- the ``test_mode`` side of the core reset synchronizer, which no run
  drove (``core_reset`` now ends with a reset in test mode, and a copy of
  the RTL with that side stuck at 1 fails it);
- ``eng_res_valid`` held high on leaf results, which the engine model
  never withholds;
- bit 2 of a final metric in the survivor record, which no vector makes
  decisive.

The last two still need better tests: an engine that withholds a result,
and a codeword in which slot 0's final metric decides the path. A search
over 3,600 decodes of N = 128 codewords with frozen leaves after the last
information leaf found none in which slot 0 ends with bit 2 of its metric
set, because those leaves are the most reliable ones. The score sits
on the bar, so a new draw after RTL changes can fall below it.

Each check below was seen to fail on a bad input. The broken copies were
made under ``build/`` and never kept.

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - bad input
     - run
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

Not checked
-----------

- Scan shift, with ``scan_en`` held at 0. ``test_mode`` is high only in
  the last reset of ``core_reset``.
- Unknown values: Verilator has two states. The four-state reset check
  is the Icarus simulation in ``tests/reset/``. Sign-off's gate-level runs
  from random and all-ones starts cover reset from a random state.
- ``eng_rd_data`` of cores beyond the active list, and on commands with
  ``eng_cmd_src`` 1.
- When exactly ``dmp_tready`` falls for lack of a free buffer, beyond the
  rules listed above.
- ``LIST_SIZE`` other than its default. The bench's ``PATHS`` must equal it.
- The ``halve`` flag beyond its echo in the status beat.
- Assertions inside the RTL are not the bench's. From a random or
  all-ones start, those in ``pointer_table`` and ``bank_interface`` fire
  at the first clock edge, before the reset synchronizer has filled, so
  RTL runs with random initial values need them left out.
