Revision bratsk_psu_eco: LLR halving
====================================

The revision ``bratsk_psu_eco`` of bratsk_psu halves the channel LLRs of
every codeword whose descriptor has the ``halve`` flag set, rounding toward
zero, on their way from the channel buffer to the engine. The flag serves
the LLR scaling of the next demapper, which still awaits approval, so the
base ships without the halving and both revisions are kept. Everything else
is the base design of "Bratsk-PSU specification" and "Interface of
bratsk_psu": ports, stream formats, schedule, cycle counts, resets and
timing targets. The revision is made as an ECO on the routed base database,
with its RTL as a patch on the frozen RTL.

Function
--------

- A codeword is halved when bit 22 (``halve``) of its codeword descriptor
  is 1. A codeword with the bit at 0 is decoded exactly as in the base.
- Every channel LLR of a halved codeword is halved, that is, every LLR
  that reaches ``eng_rd_data`` from a channel buffer. These are the parent
  LLRs of the commands whose parent is the channel (stage n), the f and g
  commands at stage n-1. The engine then computes every lower stage from
  the halved values, so the metrics, the decisions and the decoded bits
  follow from them.
- The leaf flags, the header, the bank stages 6 to 9 and the engine results
  are not changed.
- An LLR x becomes ``sign(x) * floor(abs(x) / 2)``, read as a 6-bit two's complement
  number. Every field value has a result, -32 included, and a saturated
  LLR halves as any other.

.. list-table:: Halving of a channel LLR
   :header-rows: 1
   :widths: 50 50

   * - LLR field
     - on ``eng_rd_data``
   * - -32
     - -16
   * - -31
     - -15
   * - -2
     - -1
   * - -1
     - 0
   * - 0
     - 0
   * - +1
     - 0
   * - +2
     - +1
   * - +31
     - +15

The status beat is that of the base. Its bit 9 echoes the flag of the
codeword, and slot, ``crc_pass`` and payload are those of the decode with
the halved LLRs. The flag adds no cycle, so the command sequence and
``codeword_cycles`` are those of the base.

The flag follows the buffer being read
--------------------------------------

Each channel buffer keeps the flag with the header of its codeword. A word
read from a buffer is halved by the flag of that buffer, taken at the edge
at which the buffer takes the read address (cycle c-2 of the command), so
each codeword gets its own scaling in every order. This matters because the core takes
the next codeword from the other buffer, and reads its header and first
flag words, as soon as the current codeword has started. The current
codeword still reads its channel LLRs after that, for the g commands at
stage n-1 in the middle of the codeword. A flag taken with the header of
the next codeword would halve the second half of the current one, or leave
it whole.

Implementation
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - item
     - RTL
     - change
   * - flag register
     - ``channel_input``, ``read_halve_q``
     - one flop on ``clk``, loaded with the held flag of ``read_buffer``
       at every ``read_enable``, beside the buffer select ``read_select``;
       like that register it has no reset
   * - halving
     - ``decode_core``, ``g_halve``
     - per LLR lane (8 of them), the LLR plus its sign bit, shifted right
       by one with the sign kept, and a 2:1 select on ``read_halve``,
       between the buffer read data and the crossbar's channel input
       (``channel_llr``), ahead of the ``eng_rd_data`` registers
   * - port
     - ``channel_input``, ``decode_core``, ``bratsk_psu``
     - ``read_halve`` from the channel input to the decode core

The patch (eco/rtl.patch) adds 23 lines and removes 6 in three files.
Yosys and ABC map the eight lanes alone to 141 ASAP7 LVT cells, about 18 a
lane, and ``read_halve`` drives 48 selects, which takes a few buffers. The
new flop is the only new register. The ECO stage hangs it on an existing
clock leaf and scan chain. On the base that ``make`` builds (run r26) the
stage added 152 cells, as on every base before it: the flop, 6 gates of its next state and 145 lane cells
(mapped with ABC's default script, which gave 145 cells where the flow's
speed script gave 190). The flag is a held demapper-domain register, read only for a buffer
that the core holds or has taken (an RTL assertion checks every read), so
it is the qualified crossing of the base and stays in the same entry. The
path from the buffer read data through the halving to ``eng_rd_data`` was
estimated at about 160 ps at SS in the design review, and the base keeps
at least 200 ps of setup slack on it.

The ECO works on the routed base database. Macros, the clock tree, pins
and outline stay as they are, and at most 200 cells may be added, removed,
resized or moved. signoff/bratsk_psu_eco.toml holds these bounds as a
``[frozen]`` table against the base's final database and as goals, with
the limits of the base. The design file eco/design.json names the patched
copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make eco-rtl``
     - copies rtl/ and tb/ to build/eco/ and applies eco/rtl.patch and
       eco/tb.patch, without fuzz; a hunk that does not apply stops it
   * - ``make eco-function``
     - the above, then ``signoff run signoff/bratsk_psu_eco.toml --only
       lock,design,bench,coverage,mutants``
   * - ``make eco``
     - synthesizes the patched copy, cuts out the halving lanes and the
       flag's next state, and runs the ECO stage (flow/eco.tcl) on the
       base's filled database, then streams the GDS
   * - ``make eco-signoff``
     - ``signoff run signoff/bratsk_psu_eco.toml`` and our own checks on
       the revision's final database

The ECO stage inserts the lanes at the net that every path of a bit from
the two channel buffers shares, and checks each lane and the flag's next
state by truth table against the revision's function before it places
anything. It starts from the base's routed database before fill and runs
in four sessions, each of which saves its result:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - session
     - work
   * - placement (flow/eco_place.tcl)
     - patch, truth tables, placement, global route of the changed nets
   * - route (flow/eco_route.tcl)
     - one detailed route of the changed nets with the clock nets held,
       antenna rounds
   * - routing check (flow/eco_check.tcl)
     - the router's checker on the base and on the written revision
   * - final (flow/eco_final.tcl)
     - fill and results, then the comparison of every net's wires with the
       base (scripts/net_changes.py)

Each new cell goes to the mean of its nets' centroids, a net's centroid
being that of its other pins, and the mean is taken again until the new
cells stop pulling one another. Nets of more than 16 pins (the flag's 48
selects, the scan enable and the clock) pull nothing. The legalizer then
places the new cells with every base cell locked. The base has no fill at
that point, so there is room near every target and no spacer has to be
taken out, and the fill that the final session places differs from the
base's only where a new cell stands.

Only the nets whose pins changed lose their wires and get new guides. The
router is called once in its session, because OpenROAD's router keeps its
copy of the design from one call to the next in a session and does not
read wires removed in between (record of run r19). The router also moves
the wires of nets that it was not asked to route wherever the nets that it
routes need their tracks, clock nets included, and a wire type of FIXED does
not stop it. While it works, every clock net whose pins did not change is
therefore held as special wiring: the stage detaches the net's wire and
keeps it in the database, writes the same shapes as special wires, which the
router reads as fixed shapes of a net that it does not route, and after the
route removes them and attaches the kept wire again. Only the flag flop's
clock leaf is routed with the changed nets. Where the router stops on
a pin without an access point (DRT-1231), the stage removes that net's
wires too and starts the route again in a new session, at most three
times. The stage stops unless the router's own count ends at 0. The
routing check then runs the router's checker on the base before the ECO
and on the routed revision, each in a session that has not routed, and
lists the markers that only the revision has. The checker reports markers
on the signed-off base too (974 in run r26) that neither the router nor
sign-off's routing check counts, so its list is a report for review and
does not stop the stage. The final session stops the stage where a clock
net other than the flop's leaf was routed differently from the base.

The patch changes the pins of 207 nets: the outputs of the 152 new cells,
the 48 channel-word nets, which hand their loads to the lanes, and seven
nets of the base at the flag flop (its clock leaf, the scan enable, the
chain net ahead of it, and the outputs of the four registers of its next
state). The router may also move base wires next to these nets while it
clears its markers. We allow one such neighbour for each changed net, so
signoff/bratsk_psu_eco.toml bounds ``nets_rerouted`` at 414.

On the base that ``make`` builds (run r26) the stage placed the 152 cells
within 1.08 um of their targets on average and 8.98 um at most, two of
them within 2.4 um of the core's edge, and hung the flag flop on the leaf
``clknet_leaf_17_clk_tap_regs`` and in scan chain 1, as flop 716 of 724.
The first route session, with 856 clock nets held, converged to 0 in five
iterations without a DRT-1231 stop. 312 nets came out routed differently
from the base: the 207 whose pins changed and 105 neighbours, within the
bound of 414, and no clock net but the flop's leaf. The routing check lists
6 markers that only the revision has, among the new cells. The channel
read path keeps 615.3 ps at SS, extracted (base 732.8 ps). On release
1.3's base (run r24) the same figures were 1.07 and 8.98 um, 312 nets, 10
markers and 622.9 ps (base 740.3 ps).

Verification
------------

The revision's testbench is the base testbench with the changes of
eco/tb.patch. The expected channel LLRs of a codeword with the flag set
are halved, toward zero, in the bench's reference of the channel, which the
read-data check and the codeword identification at the first command use.
A run ``halving`` plays the phase ``list_one`` of the base, then the new
phases ``eco_halve`` and ``halve_sweep``. Sign-off accepts at most twelve
runs, so this run takes the place of ``+test=list_one``. The other eleven runs are those of
the base, so every base case is also decoded by the revision. In the case
``malformed`` the codeword with tag 72 has the flag set and is now read
halved. Its output does not change.

The case ``eco_halve`` sends six codewords back to back, so they alternate
between the buffers and each one waits in the other buffer while the one
ahead of it still reads its channel LLRs. A flagged codeword comes at twice
the LLR scale (16 per unit of amplitude), so many of its LLRs are saturated
at ±31, and its LLRs 0 to 7 and N/2 to N/2+7 are set to -32, +31, -31, -1,
+1, -2, +3 and 0, so that both halves of the buffer words carry them.
The generator (model/make_cases.py) asserts that each flagged codeword is
recovered from its halved LLRs and is sent differently without the
halving, and that halving tag a1 would change its output.

.. list-table:: Case ``eco_halve``
   :header-rows: 1
   :widths: 8 26 8 10 48

   * - tag
     - code
     - flag
     - buffer
     - purpose
   * - a1
     - N = 256, K = 128, L = 13, CRC11
     - 0
     - 0
     - its output changes if it is halved
   * - a2
     - N = 256, K = 128, L = 13, CRC24C
     - 1
     - 1
     - flag set behind flag clear, sent in slot 12
   * - a3
     - N = 256, K = 100, L = 8, CRC11
     - 0
     - 0
     - flag clear behind flag set
   * - a4
     - N = 32, K = 16, L = 4, CRC6 with parity checks
     - 1
     - 1
     - the channel read by stage-4 commands
   * - a5
     - N = 128, K = 64, L = 13, CRC11
     - 1
     - 0
     - flag set behind flag set
   * - a6
     - N = 64, K = 30, L = 13, CRC11
     - 0
     - 1
     - flag clear behind flag set

The buffer column follows from the buffer rules of the interface: with
both buffers free the writer fills buffer 0, and each later codeword gets
the buffer that the one two places ahead of it released. The buffers are
not seen at the ports, so the bench does not check them.

The phase ``halve_sweep`` plays the same case as pairs of codewords with
opposite flags, a6 followed by a4 (20 pairs), then a5 followed by a6 (28
pairs), with outputs matched by tag. The last beat of the second codeword
is held back and released at one command of the first, swept from eight
commands before its channel g commands at stage n-1 to four after them. The
core thus finds the other buffer full at every point around those reads,
and the second codeword starts in the cycle after the last command of the
first. The first codeword of a pair starts from idle after a codeword of
the other flag.

Two more checks concern the flag:

- ``status_halve``: bit 9 of every status beat equals bit 22 of the
  descriptor of its codeword, independent of the expected beats.
- ``flag_order``: in ``eco_halve`` and ``halve_sweep`` each flag value must
  have had channel reads while a codeword with the other flag had been
  accepted for at least 16 cycles, and starts in the cycle after the last
  command of a codeword with the other flag. A count of zero fails the
  phase, so that a change of the vectors or of the timing cannot leave an
  order unplayed.

We broke copies of the patched RTL under build/ and ran the phases alone
on them, built with Verilator 5.046 and the flags of sign-off's bench
build. ``flag_order`` was seen to fail on the phase ``eco_halve`` played
with the case ``lists`` (``+case=lists``), which has no flagged codeword.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - RTL copy
     - ``eco_halve``
     - ``halve_sweep``, first error
   * - halving by the arithmetic shift alone (toward minus infinity)
     - fail
     - the first command of tag a4 matches no waiting codeword
   * - flag of the other buffer
     - fail
     - the first command of tag a6 matches no waiting codeword
   * - every codeword halved
     - fail
     - the same as above
   * - flag register loaded every cycle from the registered buffer
       select, so that it follows the read by one cycle
     - pass
     - the first command of tag a6, started from idle after a4, matches
       no waiting codeword
   * - status bit 9 from the read flag instead of the header
     - pass
     - output of tag a6 beat 0: got 0004c3a6, expected 0004c1a6, and
       ``status_halve``: status of tag a6 has halve 1, its descriptor 0
   * - flag taken straight from the held flag of ``read_buffer``,
       without the register
     - pass
     - pass

The last copy is equivalent at the ports. The sequencer reads the next
buffer only after the last flag word of the current codeword, long after
its last channel read, so ``read_buffer`` never changes between a channel
read and its data. Where the first command matches no waiting codeword,
the engine model stops answering and an RTL assertion of the decode core
ends the simulation without a verdict, as on the base RTL. The copy with
the status bit from the read flag ends with ``BENCH FAIL``.

With these changes ``make eco-function`` on three cores passed lock,
design, bench, coverage and mutants. The twelve runs took 7.56 s of RTL
simulation, coverage was 100% of 1,084 lines and 598 branches, and the
mutant draw caught 29 of 30 (19 of 20 in control logic), with the two
survivors named below. Again no mutant of the draw fell in the halving
logic.

Results
-------

We ran ``make eco-function`` with three cores. ``signoff run`` passed
lock, design, bench, coverage and mutants on the revision (SIGNOFF
PARTIAL, since the other checks were left out). The table gives the run
before the memory models gained their idle clock check. With the check
(every run sets ``+idle_clock_limit=64``) the same checks passed again:
the twelve runs took 13.8 s of RTL simulation on a loaded machine,
coverage was 100% of 1,084 lines and 598 branches, and the draw caught 30
of 30 (19 of 20 in control logic).

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - figure
     - limit
     - revision
   * - RTL simulation of the twelve runs
     - 40 s
     - 7.56 s
   * - lines and branches covered
     - 90% and 90%
     - 100% and 100%
   * - mutants caught, all and control
     - 85% and 70%
     - 96.7% (29 of 30) and 95% (19 of 20)
   * - ``codeword_cycles`` (``workload``)
     - 6,200
     - 6,163

Before the idle clock check the two surviving mutants were those of the
base (the enable of bank 10's clock gate held open, and ``result_valid``
held high on leaves). The check catches the first, in the revision as in
the base, and the second survives in both ("Verification", sections Idle clock check
and ``result_valid``). No mutant
of the draw fell in the halving logic, so we broke that logic by hand in
copies under build/ and ran the revision's bench on them, built with
Verilator 5.046. The unpatched base RTL stands for ``read_halve`` held
at 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - RTL
     - run
     - first error
   * - base RTL, without the halving
     - ``eco_halve``
     - a codeword starts at stage 7 whose channel data match no waiting
       codeword (next: N=256 K=128 L=13 tag=a2). The RTL assertion at line
       610 of the decode core then ends the simulation
   * - base RTL
     - ``halving``
     - phase ``list_one`` passes, then the same error in ``eco_halve``
   * - base RTL
     - ``malformed``
     - the same error for tag 72 at stage 6
   * - flag taken from the header of the last codeword taken, not from the
       buffer being read
     - ``eco_halve``
     - read data of core 0 at g stage 7 offset 0, LLR pair 0: got 5/-1,
       expected 10/-2 (tag a1, leaf 127), then the output of tag a1 beat 0:
       got 001d45a1, expected 001d41a1 (161 errors)
   * - halving by the arithmetic shift alone, which rounds toward minus
       infinity
     - ``eco_halve``
     - the first command of tag a2 matches no waiting codeword, as on the
       base RTL

The model's self-test passes 26 tests. With ``halve_llr`` replaced by an
arithmetic shift it fails ``halving_rounds_toward_zero`` and
``vectors_match_model`` on ``eco_halve``. ``python3 model/make_cases.py``
writes the base files byte for byte as before. ``make eco-rtl`` stops with
an error when the patch was applied already or when a context line of the
RTL differs.

Not checked
-----------

- The crossing of the new flop in the netlist, and the timing, equivalence
  and layout of the ECO, which belong to the ECO stage and its sign-off.
- The cycle figure of flagged N = 1024 codewords. The flag does not
  change the schedule, and no run measures ``codeword_cycles`` on them.
- A mutant draw with a mutant in the halving logic.
