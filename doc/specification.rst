Bratsk-PSU specification
========================

Bratsk-PSU is the path-selection and list-management unit of a CRC-aided
list successive-cancellation (SC) polar decoder. It holds the channel LLRs
of two codewords, the upper-stage LLRs of every list path, the path
metrics, the pointer table and the survivor record, and it runs the SC
schedule. The LLR engine beside it on the north edge has one SC core per
path and keeps the lower stages and partial sums. The block is hardened
once as ``bratsk_psu`` and placed twice on the chip, one copy per component
carrier.

The ports, the engine contract, the stream formats and the reset behaviour
are in the interface document (doc/interface.rst). This document gives the
structure, the pipeline, the memories, the clocks and the floorplan, with
the sizes and margins that follow from them.

Decoding
--------

We follow the list SC decoder of "Hardware Architecture for List SC
Decoding of Polar Codes" (section III.A, "Low-Complexity State Copying",
and section IV): a selection copies pointers to the state memories, never
the LLRs. Every path owns one LLR bank and writes a stage only into its own
bank, then points that stage at itself. After a selection a new path takes
its parent's pointer row, so the stages above the current node are read
from the parent's bank until they are recomputed. All cores run in lockstep
on one read address, so one bank read serves every core that points at it.

The numbers are those of the requirements: codes of N = 32 to 1024 bits,
K up to 512 information bits with the CRC, 6-bit saturating LLRs, 10-bit
metrics and a list size of 1 to ``LIST_SIZE`` per codeword. The metric
update, the selection rule and the parity-check bits are defined in the
interface document (section "Selection").

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - RTL
     - job
   * - channel input
     - ``channel_input``
     - parses the demapper stream on ``dmp_clk``, fills the two channel
       buffers, holds each buffer's header, configuration and sequence
       number, and hands buffers to the core domain by the full/busy
       handshake
   * - sequencer
     - ``sequencer``
     - walks the SC schedule, issues one engine command a cycle, prefetches
       the leaf flags, stalls for decisions and for the permutation wait
   * - bank interface
     - ``bank_interface``
     - read address broadcast, write data and masks, read and clock enables
       of the LLR banks, one per slot
   * - pointer table
     - ``pointer_table``
     - the bank that holds each path's stages 9 to 6, and the reference
       count of every (bank, stage) slice
   * - pointer crossbar
     - ``pointer_crossbar``
     - for each core a select of 48 bits from its banks and the channel (14:1 at a list size of 13)
       into the engine port register
   * - selection unit
     - ``selection_unit``
     - 2L candidate metrics, the pairwise comparison matrix, ranks and
       survivor slots
   * - metric normalization
     - ``metric_unit``
     - path-metric registers, their update at frozen and parity-check
       leaves and at selections
   * - parity registers
     - ``parity_registers``
     - the 5-bit cyclic parity register of every slot
   * - survivor record
     - ``survivor_record``
     - writes parents and bits per information step, traces all paths back
       in parallel with their CRC (deinterleaved, with the leading ones and
       the RNTI mask for CRC24C), chooses the path and sends the decoded
       bits

Pipeline
--------

A command is formed three cycles before it reaches the port, because the
LLR banks register their read address:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - c-3
     - the sequencer forms the command, registered as the read address
   * - c-2
     - the banks and the channel buffer take the address
   * - c-1
     - read data through the crossbar into the engine port register
   * - c
     - command and read data on the port
   * - c+2
     - result on the port, into the input register
   * - c+3
     - bank write of stages 6 to 9; for a leaf, candidate metrics and the
       pairwise comparisons (selection stage L0)
   * - c+4
     - ranks and the best metric (L1)
   * - c+5
     - survivor slots, parents and bits into the decision port registers,
       pointer rows and parity registers copied (L2)
   * - c+6
     - the decision on the port with the next command

The decision is thus on the port four cycles after the leaf LLRs, inside the
six-cycle limit of the requirements, and an information leaf costs five stall
cycles.

The loop through a bank is six cycles from a command to the first command
that can read its result. A node at stage s writes the upper half of its
output after 2^s/8 cycles, and its left child starts reading after 2^s/4, so
the loop is hidden for s of 6 and above (2^6/8 = 8 cycles of margin against
six). The banks therefore hold stages 9 to 6, the channel buffers stage 10,
and the engine stages 5 to 1. The same split by stage number holds for
every N.

Cycle budget
------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - cycles
     - N = 1024, K = 512
   * - commands, 2N + (N/4)·log2(N/16)
     - 3584
     - 3584
   * - five stall cycles per information leaf
     - 5K
     - 2560
   * - permutation wait, one per information leaf 32k-1 below the channel
     - at most 30
     - 30
   * - last leaf's stall, hidden by the next codeword
     - -5
     - -5
   * - total
     -
     - 6169

The requirement is 6,200 cycles (about 140,000 codewords per second at
860.16 MHz), so 31 cycles remain. No other stall source is allowed:
parity-check leaves send their decision on the next command without a
stall, the leaf flags are prefetched into a two-word buffer, and the next
codeword's first command follows the last leaf command of the previous one.

The permutation wait exists because a g command whose parent is a bank
stage reads through crossbar selects that come from the new pointer rows,
and those rows exist only from cycle c+6. The g at stage 9 after leaf 511
reads the channel, which every core shares, so it does not wait.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 48

   * - instances
     - master
     - clocks
     - contents
   * - 13 LLR banks (``g_bank``)
     - fakeregfile_128x64
     - ``clk`` on both ports
     - stages 9 to 6 of one path, 8 LLRs (48 bits) a word, written as
       4-LLR half words by mask
   * - 2 channel buffers (``g_channel_buffer``)
     - fakeregfile_128x64
     - write ``dmp_clk``, read ``clk``
     - 8 channel LLRs, 8 frozen flags and 8 parity-check flags a word
   * - 4 survivor memories (``g_survivor``)
     - fakeram_256x128
     - ``clk``
     - one word per information step: 4-bit parent and one bit for every
       path (80 of 128 bits); memories 2p and 2p+1 form pair p

Each master sits behind a wrapper (``regfile_128x64``, ``sram_256x128``)
with its own simulation model in macros/, because the platform's models do
not match the LEF pins. The macros have only a typical Liberty view, so
their timing carries a 10% derate and figures that rest on them are
estimates.

The bank map, by stage number for every N:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - stage
     - words
     - word w holds
   * - 9
     - 0 to 63
     - output chunks w (bits 23:0) and w+64 (bits 47:24)
   * - 8
     - 64 to 95
     - chunks w and w+32
   * - 7
     - 96 to 111
     - chunks w and w+16
   * - 6
     - 112 to 119
     - chunks w and w+8

A command at stage s with offset o reads parent word o, so one read gives
the four pairs that the command needs. Words 120 to 127 are unused.

Clocks, resets and modes
------------------------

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
     - core, seven times the 122.88 MHz sample rate
   * - ``dmp_clk``
     - ``dmp_clk``
     - 2034.5 ps
     - demapper, asynchronous to ``clk``
   * - shift
     - both ports
     - 10 ns
     - mode ``shift`` only

The modes are ``func`` and ``shift``, each with its own SDC under
constraints/. The only crossings are the full and busy flag of each channel
buffer (two-stage synchronizers), ``rst_n`` synchronized into ``dmp_clk``
for the power-up clear of the full flags and sequence numbers, and the
header, configuration and sequence-number holding registers, which are
stable while the synchronized full flag is high. The channel buffers are written on ``dmp_clk`` and read on ``clk``
inside the macro.

Both reset ports are synchronized in their own domain. Every flip-flop
resets synchronously, because no ASAP7 scan flop has an asynchronous reset.
The clock-gate wrapper opens while its domain is in reset, so flops behind
a closed gate still see the reset edges. In test mode the reset
synchronizers are bypassed, so scan controls the resets from the ports.

Full scan uses 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``,
``test_mode``), stitched by location. No chain crosses between the two
clocks without a lockup latch, and none ends on a synchronizer's first
stage. Clock gates are ICG cells behind ``clock_gate``, with the test enable
on ``scan_en``.

Timing targets
--------------

- Setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV on cells and
  nets, 10% on the macros, 35 ps setup and 8 ps hold uncertainty.
- Engine ports 465 ps each way, demapper inputs 1.0 ns, decoded outputs
  520 ps, counted from the mean clock arrival at the registers.
- Clock insertion delay at most 350 ps and skew at most 80 ps, to match the
  engine's tree.
- LVT by default, SLVT at most 32% of cells.
- The channel-buffer read path to ``eng_rd_data`` keeps at least 200 ps of
  setup slack in the base design, for the halving logic of the later
  revision (about 160 ps at SS).

Floorplan
---------

The outline is a 1.3:1 rectangle, long edge north, sized from the first
synthesis so that the standard cells fill 48% of the core area left beside
the macros. At a list size of 13 the macros take 15 x 280.9 um²
(8.36 x 33.6 um) plus 4 x 1404.5 um² (16.72 x 84 um), 9,831 um² in all.
With A_cells of standard-cell area the core area is A_cells / 0.48 +
9,831 um². The height is rounded to whole row pairs and the width then
rounded up to whole sites, so the start never exceeds 48%. The frozen
netlist's 7,041 um² of cells (scan flops included) gave a core of
178.63 x 137.16 um and a die, with its 2.16 um margin, of 182.95 x 141.48 um
(25,884 um², run r12). The netlist of the mended channel hand-over (commit
18f978f) gives a core of 178.90 x 137.16 um and a die of 183.22 x 141.48 um
(25,922 um², runs r23, r24 and r26).

- The banks form two rows (eight and five at a list size of 13, the shorter
  one beside the survivor memories), each row with one channel buffer at its
  west end, next to the demapper input. Banks stand in mirrored pairs with
  their pin edges facing a shared channel. Their pins are on M4 along one
  33.6 um edge, so they are never turned by 90 degrees.
- The crossbar lies in 100 cell rows (27 um) between the two bank rows,
  where every bank's 48-bit read bus arrives. Its outputs cross the upper
  row to the port strip on M5 and M7 over the banks, whose obstructions
  reach M4. With 75 rows the band was where detailed routing failed first
  (run r10), and its global route needed 15 extra iterations against 6
  (run r12).
- The engine pins and port registers lie along the north edge over the bank
  field only, grouped by core in core order, with the pins on M5 and M7.
  With the pins spread over the whole edge, the bank read words crossed the
  block to the eastern cores and the global route overflowed (run r09).
- The four survivor memories stand upright in the southeast in two mirrored
  pairs, next to the east output. Each pair faces a 16.5 um channel with
  14.5 um of cell rows, which holds the tie cells, write buffers and read
  multiplexers of its two memories. Traceback, CRC and output logic sit
  above them.
- Room is left beside the channel buffers for the halving logic of the
  revision.
- One row of eighteen macros does not fit: eighteen 8.36 um macros in
  176 um leave under 3 um for each pin channel.

Clock tree
----------

The clock enters at the southwest corner. A trunk of three buffers with a
non-default rule runs from the corner to the centroid of the ``clk`` sinks,
near the middle of the block, and the tree builder makes the leaves from
there with SLVT buffers. A trunk to the north strip instead would leave the
southeast sinks about 418 um of clock route away, over the 350 ps limit.
The plan puts the trunk on M6 and M7. The global router takes no layer
range for a single net, so in run r10 the trunk ran mostly on M4 and M5,
which stays open. Its rule then doubled the width too, which broke the M4
and M5 rule against even multiples of the minimum width, so the rule now
doubles the spacing only.

Every macro is clocked through its own clock gate, and the tree builder
gives each gate a tree of its own that it does not balance against the
registers. The clock tree stage therefore makes each gate that drives a
memory an ICGx4 next to the memory's clock pin and puts delay buffers ahead
of every gate whose sinks arrive early, until its latest sink is within half
a buffer of its target. A register gate whose sinks arrive more than 30 ps
after the median register moves up to the trunk's end.

Three clock offsets are set on purpose, each from a hold requirement:

- The engine's input ports hold their data for no time after the mean clock
  arrival. The 313 registers that capture them hang on a branch of their own
  from the trunk, and its latest sink is set 30 ps (``PORT_CLOCK_ADVANCE``,
  at SS) ahead of the median register of ``clk``.
- The memories need 50 ps of hold on every input. Their clock gates hang on
  a branch of their own, and each gate's latest sink is set 40 ps
  (``MACRO_CLOCK_ADVANCE``) ahead of the median register. A larger lead
  would break the 80 ps skew target.
- While the chains shift, one tester clock drives both clock ports. Delay
  buffers at the root of the ``dmp_clk`` tree bring its median register to
  that of ``clk``, so that the paths between the two trees meet hold in
  shift mode. In functional mode the two clocks are asynchronous and the
  demapper's port budgets count from its own mean arrival, so the delay
  costs nothing there.

The port registers form one run in the scan chains, so that a chain steps
from the early branch to the rest of the tree only once. Hold is repaired
after the tree in functional mode with the scan controls free, then in shift
mode with the shift constraints, again after the global route, and last on
the routed database with extracted parasitics, where only the new cells'
nets are routed again.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the straps (M5 over the macros meets
their M4 supply pins), and M8 and M9 the straps that are the block's supply
pins. Signals use M2 to M7. At full load the macros draw 15 x 3 mW plus
4 x 5 mW = 65 mW, on top of the logic's share. The grid is sized for at
most 3% static drop per rail. In the chip the IR-drop limit is shared
between the block and the top, since their drops add, so the block keeps
its own drop well under the 3%.

Parameters
----------

``LIST_SIZE`` (12 to 16) sets the number of LLR banks, cores and slots. It
is set to the value whose placed cell count comes nearest 50,000. The
synthesized counts were 45,038 at 12, 50,889 at 13, 57,228 at 14, 63,741 at
15 and 78,162 at 16, and 13 placed at 50,435 cells before the clock tree
(runs/, record r02), so ``LIST_SIZE`` is 13. The block then has 13 LLR banks,
15 register-file macros and 19 macros in all, three fewer than the 22 of a
list size of 16. A codeword's header may ask for any list size from 1 to
``LIST_SIZE``.
