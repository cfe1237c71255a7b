Interface of bratsk_psu
=======================

Bratsk-PSU keeps the list state of a CRC-aided list successive-cancellation
(SC) polar decoder and runs its schedule. The LLR engine on the north edge
computes the LLRs of every list path. This block feeds it channel and
upper-stage LLRs, ranks the paths at every information bit, copies pointers
and keeps the survivor record, then traces back, checks the CRC and sends
the decoded bits. This document gives what is seen at the ports, fully
enough to verify the block from. The port widths are those of ``LIST_SIZE`` = 13, the value of this block.

Conventions
-----------

- An LLR is a 6-bit two's complement number saturated to -31..+31. A
  positive LLR favours bit 0. The hard decision of an LLR is 1 when it is
  negative, else 0.
- LLR ``k`` of a packed field occupies bits ``6k+5:6k``.
- A path metric is a 10-bit unsigned number that saturates at 1023.
- Stage ``s`` of a code of length N = 2^n holds 2^s LLRs of one node of the
  SC tree. The channel is stage n, the leaves are stage 0. An engine command
  names the stage of its output.
- Codes run from N = 32 to N = 1024 with K = 1 to 512 information bits,
  CRC bits included. Parity-check bits are not counted in K.
- Cycle ``c`` is a rising edge of ``clk`` at which the signals are sampled.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 860.16 MHz (1162.57 ps)
   * - ``rst_n``
     - in
     - async
     - core-domain reset, active low, synchronized inside
   * - ``eng_cmd_valid``
     - out
     - clk
     - a command to every core in this cycle
   * - ``eng_cmd_op[1:0]``
     - out
     - clk
     - bit 0: 0 = f, 1 = g; bit 1: frozen leaf (stage 0 only)
   * - ``eng_cmd_src``
     - out
     - clk
     - 0: parent LLRs on ``eng_rd_data``; 1: parent LLRs in the engine's registers
   * - ``eng_cmd_stage[3:0]``
     - out
     - clk
     - output stage, 0 to 9 (0 is a leaf)
   * - ``eng_cmd_offset[6:0]``
     - out
     - clk
     - 4-LLR output chunk within the node, 0 to 2^s/4 - 1; 0 for s of 2 and below
   * - ``eng_rd_data[623:0]``
     - out
     - clk
     - 48 bits per core: eight parent LLRs, valid with a command whose ``eng_cmd_src`` is 0
   * - ``eng_res_valid``
     - in
     - clk
     - result of the command two cycles earlier
   * - ``eng_res_data[311:0]``
     - in
     - clk
     - 24 bits per core: four output LLRs, or the leaf LLR in the low six bits
   * - ``eng_dec_valid``
     - out
     - clk
     - a decision rides with this cycle's command
   * - ``eng_dec_parent[51:0]``
     - out
     - clk
     - 4 bits per slot: the slot whose path the slot continues
   * - ``eng_dec_bit[12:0]``
     - out
     - clk
     - 1 bit per slot: the value of the decided leaf
   * - ``dmp_clk``
     - in
     -
     - demapper clock, 491.52 MHz, asynchronous to ``clk``
   * - ``dmp_rst_n``
     - in
     - async
     - demapper-domain reset, active low, synchronized inside
   * - ``dmp_tdata[47:0]``
     - in
     - dmp_clk
     - AXI4-Stream data from the demapper
   * - ``dmp_tvalid``
     - in
     - dmp_clk
     - AXI4-Stream valid
   * - ``dmp_tready``
     - out
     - dmp_clk
     - AXI4-Stream ready
   * - ``dmp_tlast``
     - in
     - dmp_clk
     - last beat of a packet
   * - ``dec_tdata[31:0]``
     - out
     - clk
     - AXI4-Stream of status and decoded bits
   * - ``dec_tvalid``
     - out
     - clk
     - AXI4-Stream valid
   * - ``dec_tready``
     - in
     - clk
     - AXI4-Stream ready
   * - ``dec_tlast``
     - out
     - clk
     - last beat of a codeword's output
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``test_mode``
     - in
     -
     - test mode: resets come straight from the ports
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs

Core ``j`` of the engine uses bits ``48j+47:48j`` of ``eng_rd_data``, bits
``24j+23:24j`` of ``eng_res_data``, bits ``4j+3:4j`` of ``eng_dec_parent``
and bit ``j`` of ``eng_dec_bit``. Core, slot, path and LLR bank ``j`` are the
same index. Every port is registered next to its pin, so each output comes
from a flip-flop and each data input goes to one. ``dec_tready`` also drives
the load enables of the output register and its one-beat skid register, as
AXI4-Stream requires. ``scan_en`` and ``test_mode`` must be low in
functional operation.

Engine contract
---------------

Commands
~~~~~~~~

Every command asks all cores at once for four LLRs of one node, or for one
leaf LLR:

- f at stage s: ``out[i] = sign(a[i]) * sign(a[i+h]) * min(|a[i]|, |a[i+h]|)``
- g at stage s: ``out[i] = sat(a[i+h] + (1 - 2*b[i]) * a[i])``

where ``a`` is the parent node at stage s+1, h = 2^s, ``b`` the partial sums
of the left sibling, and ``sat`` saturates to -31..+31. A command with
offset ``o`` at stage s of 2 and above computes ``out[4o..4o+3]``. At stage
1 it computes both outputs, and at stage 0 the single leaf LLR.

When ``eng_cmd_src`` is 0, the eight parent LLRs for chunk ``o`` are on
``eng_rd_data`` in the command's own cycle: LLRs 0 to 3 are ``a[4o..4o+3]``
and LLRs 4 to 7 are ``a[h+4o..h+4o+3]``. This happens exactly when the
parent is the channel (stage n) or a stage from 6 to 9. Otherwise the
engine takes the parent from its own registers (stages 5 to 1). For N = 32
the channel is stage 5, so stage-4 commands then have ``eng_cmd_src`` 0.
``eng_rd_data`` of cores at or beyond the codeword's active list is
unspecified.

The result of a command in cycle c is on ``eng_res_data`` in cycle c+2 with
``eng_res_valid`` high. Results of commands at stages 6 to 9 are written to
each core's own LLR bank. Leaf results go to the selection, and the block
ignores bits 23:6 of a leaf result. Other results are not used by the block.
Commands may follow each other in every cycle.

Leaves and decisions
~~~~~~~~~~~~~~~~~~~~

A leaf command (stage 0) is one of three kinds, known from the codeword's
flags:

- frozen: ``eng_cmd_op[1]`` is 1. The engine takes bit 0 for every path at
  once.
- information: the block ranks the 2L candidates and sends a decision.
- parity check: the bit of each slot is that slot's own parity value. The
  decision is (own slot, that bit) and rides on the next command without
  a stall.

A decision is ``eng_dec_valid`` with ``eng_dec_parent`` and ``eng_dec_bit``.
It always rides on a command (``eng_cmd_valid`` high) and is applied by
the engine before that command executes: each core first takes the state of
the core named by its parent field (lower-stage LLRs and partial sums), then
appends the bit. Slots at or beyond the new list size get (own slot, 0).

For an information leaf in cycle c, the decision is on the port in cycle
c+6, on the next command. No command is issued in cycles c+1 to c+5. The
next command waits one more cycle, to c+7, when it reads a bank (a g
command whose parent is at stage 6 to 9, after leaf 32k-1), because its
crossbar selects come from the new pointer rows. A parity-check leaf's
decision rides on the command that directly follows it.

When the codeword's last leaf (leaf N-1) is an information or parity-check
leaf, its decision is not sent. The next codeword's first command may follow that leaf in the next
cycle. When a command arrives without a decision while the engine waits for
one, the engine drops that leaf's decision. This happens only at the first
command of the next codeword.

Schedule
~~~~~~~~

The commands of a codeword follow the SC tree depth first, left child first.
For a node at stage t (t of 1 and above), the block issues the f commands of
its left child at stage t-1 (offsets 0, 1, ... in order, 2^(t-1)/4 commands,
at least one), decodes the left child, issues the g commands of the right
child, and decodes the right child. A leaf's f or g command is the leaf
command. Leaf i is therefore a g command when i is odd. The root is the
channel at stage n. Without stalls a codeword takes
2N + (N/4)·log2(N/16) cycles, 3584 for N = 1024. Each information leaf adds
five cycles, and each permutation wait one more.

Selection
~~~~~~~~~

The list size of a codeword (L_cw, 1 to ``LIST_SIZE``) comes from its header. At the
first command of a codeword, one path is active: slot 0 with metric 0.

- Frozen leaf: each active slot's metric grows by ``|λ|`` when λ < 0.
- Parity-check leaf: each active slot's metric grows by ``|λ|`` when the
  hard decision of λ differs from the slot's parity bit.
- After either update, when every active metric is 512 or more, 512 is
  subtracted from each.
- Information leaf: slot i gives two candidates. Candidate 2i takes the hard
  decision of λ_i with metric PM_i. Candidate 2i+1 takes the other bit with
  metric ``sat(PM_i + |λ_i|)``. Candidate k beats candidate m when its metric is
  smaller, or equal with k < m. Only candidates of active slots take part.
  With A active slots, the new list holds min(2A, L_cw) paths. Slot r takes
  the candidate of rank r (0 is the best), its parent is the candidate's
  slot and its bit the candidate's bit. The new metrics are the candidates'
  less the metric of rank 0, so the best path has metric 0 and the metrics
  rise with the slot index.

The parity register of each slot is the 5-bit cyclic register of
TS 38.212, section 5.3.1.2. At every leaf it is rotated (y0 takes y1, ...,
y4 takes the old y0). At an information leaf the slot takes its parent's
register and XORs its bit into y0. At a parity-check leaf the slot's bit is
y0, and the register is otherwise left as it is. At a frozen leaf it is only
rotated. At a codeword start the registers are 0.

Demapper stream
---------------

The demapper sends packets. A packet ends with ``dmp_tlast``. Its first beat
is a descriptor, whose type is in bits 47:44.

.. list-table:: Codeword descriptor (type 1)
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 47:44
     - type
     - 1
   * - 43:40
     - log2 N
     - 5 to 10
   * - 39:30
     - K
     - information bits with CRC, crc_len+1 to min(512, N)
   * - 29:25
     - list size
     - 1 to ``LIST_SIZE``
   * - 24:23
     - CRC type
     - 0: CRC6, 1: CRC11, 2: CRC24C (TS 38.212, section 5.1)
   * - 22
     - halve
     - reserved for LLR halving. Carried with the codeword and echoed in the status beat
   * - 21:14
     - tag
     - echoed in the status beat
   * - 13:0
     - reserved
     - ignored

A codeword packet is the descriptor, N/8 LLR beats, then N/16 flag beats,
1 + 3N/16 beats in all. LLR beat b carries channel LLRs ``8b`` to ``8b+7``,
LLR ``8b+k`` in bits ``6k+5:6k``. Flag beat f carries the frozen flags of
leaves ``16f`` to ``16f+15`` in bits 15:0 and their parity-check flags in
bits 31:16. Bits 47:32 are ignored. A leaf whose frozen flag is set is
frozen whatever its parity-check flag says. The leaves that have neither
flag are the information leaves, and there must be exactly K of them.

.. list-table:: Configuration descriptor (type 2, one beat)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 47:44
     - type
     - 2
   * - 43:20
     - reserved
     - ignored
   * - 19:4
     - rnti
     - RNTI that the transmitter XORed onto the last 16 CRC bits (reset 0).
       Bit 15 is on c_{A+8} (x_rnti,0 of TS 38.212, section 7.3.2) and
       bit 0 on c_{K-1}
   * - 3
     - crc_ones
     - 1: the CRC was computed with 24 ones ahead of the payload,
       TS 38.212, section 7.3.2 (reset 0)
   * - 2
     - interleave
     - 1: the K CRC-coded bits were interleaved by TS 38.212, section
       5.3.1.1, with I_IL = 1 (reset 0)
   * - 1
     - send_failed
     - 1: send the data beats of a codeword that fails the CRC (reset value); 0: send its status beat only
   * - 0
     - crc_select
     - 1: output the best path that passes the CRC (reset value); 0: the best path by metric

A configuration packet applies to the codewords whose descriptors come after
it. Each codeword carries the configuration that was live at its descriptor,
and keeps it while it is in flight. The fields ``interleave``, ``crc_ones``
and ``rnti`` act on CRC24C codewords only. CRC6 and CRC11 codewords ignore
them. A typical PDCCH configuration has all three set, and PBCH uses
``interleave`` alone.

A packet is malformed when its type is neither 1 nor 2, when a codeword
descriptor has a field out of range, when a CRC24C codeword descriptor has
K above 164 while the live ``interleave`` is 1, when ``dmp_tlast`` comes
before or after the packet's last beat, or when the count of information
leaves is not K. A malformed packet is discarded up to its ``dmp_tlast``
beat, it fills no buffer and changes no configuration, and it is counted in
the ``dropped`` field of the next status beat (saturating at 15). A beat
that follows a too-long packet's expected end is discarded with it.

``dmp_tready`` is low in the cycle after every accepted beat, because LLR
and flag beats are written as two half words, so a beat takes two
``dmp_clk`` cycles. It is also low while no channel buffer is free, for
every packet type, and around a demapper reset as section Resets gives. A
buffer is no longer free once its codeword's last beat is accepted. At a
packet boundary ``dmp_tready`` rises within three ``dmp_clk`` cycles of a
buffer becoming free, which is when the reader drops its ``busy``.

Channel buffers
~~~~~~~~~~~~~~~

Each of the two buffers holds one codeword, its header, its configuration
and a 2-bit sequence number. A word ``w`` of a buffer holds channel LLRs
``4w..4w+3`` (LLRs 0 to 3), LLRs ``N/2+4w..N/2+4w+3`` (LLRs 4 to 7), the
frozen flags of leaves ``8w..8w+7`` (bits 55:48) and their parity-check
flags (bits 63:56).

A buffer is handed to the core domain by a four-phase handshake on its
``full`` and ``busy`` flags, each seen by the other side through a
two-stage synchronizer:

- The writer raises ``full`` when the codeword's last beat is written, and
  drops it when it sees ``busy`` rise.
- The reader raises ``busy`` when the codeword's first command enters the
  engine port register. Before that it may already read the buffer's header
  and its first flag and LLR words. A core reset before that leaves the
  buffer full, and the codeword is decoded after the 16-cycle hold-off.
- The reader drops ``busy`` once it has read the codeword's last LLR word
  and last flag word and sees ``full`` low, or at a core reset.
- The writer fills a buffer only while both flags are low. The reader reads
  the header and configuration only while it sees ``full`` high and before
  it raises ``busy``.

The writer fills any buffer that is neither full nor busy, buffer 0 when
both are free. With each fill it stores a sequence number one more
(modulo 4) than the other buffer's. The reader takes a full buffer that it
does not hold. When both are full it takes the older one, whose sequence
number is one less than the other's. The sequence numbers are cleared with
the full flags when both domains are reset.

A codeword whose last beat is accepted while the core is idle, a survivor
pair is free and no reset hold-off runs has its first command within 3
``dmp_clk`` plus 8 ``clk`` cycles.

Halving flag in the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In this design the ``halve`` flag only travels with its codeword into bit 9
of the status beat. The revision ``bratsk_psu_eco`` also halves, toward
zero, the channel LLRs of every codeword with the flag set, as they are
read from its buffer. The rule, the values at saturation and the order of
flagged and unflagged codewords are given in "Revision bratsk_psu_eco: LLR
halving", sections Function and The flag follows the buffer being read.

Decoded-bit stream
------------------

Each codeword gives one packet on ``dec_t*``: a status beat, then the
payload beats, ``dec_tlast`` on the last beat. The payload is
a_0..a_{A-1} = c_0..c_{A-1}, the A = K - crc_len bits of the CRC-coded
sequence c ahead of its CRC bits (see the CRC rule below). Without
interleaving these are the first A information bits in leaf order. Payload
beat j carries payload bits ``32j`` to ``32j+31``, bit ``32j+i`` in bit i.
Bits past A in the last beat are 0. With ``send_failed`` 0, a codeword that
fails the CRC gives the status beat alone.

.. list-table:: Status beat
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 7:0
     - tag
     - from the descriptor
   * - 8
     - crc_pass
     - the sent path passes the CRC
   * - 9
     - halve
     - from the descriptor
   * - 13:10
     - slot
     - the slot of the sent path
   * - 23:14
     - payload length
     - A
   * - 27:24
     - dropped
     - malformed packets discarded since the previous codeword's descriptor
   * - 31:28
     - reserved
     - 0

The sent path is, with ``crc_select`` 1, the path of least final metric
among those that pass the CRC, the lowest slot on a tie. When none passes,
or with ``crc_select`` 0, it is the path of least final metric, lowest slot
on a tie. The final metrics are those after the codeword's last leaf,
whatever its type, and the next codeword's first command does not change
them.

The CRC is that of TS 38.212, section 5.1, with the generator gCRC6,
gCRC11 or gCRC24C. A path's K information bits in leaf order form the
CRC-coded sequence c_0..c_{K-1}. With ``interleave`` 1 (CRC24C only) the
information bit t in leaf order (t from 0) is c_{Π(t)} instead, where Π is
the pattern of TS 38.212, section 5.3.1.1, for this K, taken from Table
5.3.1.1-1 of that section. The path passes when the remainder
of c(D) = c_0 D^{K-1} + ... + c_{K-1}, divided by the generator, equals::

   R = (crc_ones ? (D^K + D^{K+1} + ... + D^{K+23}) mod gCRC24C : 0) XOR rnti

where ``rnti`` is read as a polynomial with bit i the coefficient of D^i.
R is 0 for CRC6 and CRC11, and also for CRC24C with ``crc_ones`` and
``rnti`` both 0. The 24 leading ones are not part of c but add the constant
term to the remainder, and the mask on the last 16 bits adds itself because
its degree is below 24.

Codewords come out in the order of their descriptors. With ``dec_tready``
high, and the previous codeword's output complete at a codeword's last
command, its last output beat comes at most 2K + 50 ``clk`` cycles after
that command. A CRC24C codeword with ``interleave`` takes at most 378,
because each of its two passes over the survivor record then takes up to
164 cycles.

Resets
------

Each reset port is synchronized in its own domain, and every flip-flop
resets synchronously. Both resets must be asserted together at power-up,
for at least four cycles of the slower clock. Each reset alone must be held
low for at least four cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - From the fourth rising edge of ``clk`` after ``rst_n`` falls until
       it rises, no command is issued and ``dec_tvalid`` is low. Every
       codeword that has had its first command and whose output is not
       complete is dropped (an output packet in progress ends without
       ``dec_tlast``), and the busy flags are cleared. For 16 ``clk``
       cycles after the reset ends the reader keeps every busy flag low and
       ignores both full flags, so no codeword starts. This covers one
       handshake round trip, ``busy`` through the synchronizer to the writer
       and ``full`` back, about 3 ``dmp_clk`` plus 3 ``clk`` cycles (9.6 ns,
       8.3 ``clk`` cycles). A buffer whose ``busy`` the writer saw rise is
       then free. A buffer that is still full is decoded after the 16
       cycles, by the sequence numbers. When the codeword in decode had its
       first command too shortly before the reset for the writer to see
       ``busy``, its buffer is still full, so that codeword is decoded again
       from its start and comes out once.
       The first command after the reset starts a new codeword.
   * - ``dmp_rst_n`` alone
     - ``dmp_tready`` is low from the fourth rising edge of ``dmp_clk``
       after ``dmp_rst_n`` falls until at least six ``dmp_clk`` cycles after
       it rises. A packet in progress is dropped, and the next beat is
       taken as a descriptor. A full buffer stays full, and one that the
       core has taken is left to it. The header and configuration of a full
       or taken buffer are kept, with its sequence number. The live
       configuration returns to its reset values and the dropped count to 0.
       Then the writer fills a buffer that is neither full nor busy.
   * - both
     - Everything is reset. Both buffers are free and their sequence numbers
       are 0. The two resets act as both when they overlap at the ports for
       at least two ``dmp_clk`` cycles. A shorter overlap may act as both or
       as each alone.

A codeword whose last beat was accepted before a demapper reset comes out
once, with its own header. The sequence numbers keep the descriptor order
across a reset of either domain. The only codewords that a reset takes out
of the output are those that a core reset drops.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - bank read and write of one word in one cycle
     - never issued by the schedule (a stage is read at the earliest six
       cycles after its last write), and an assertion checks it
   * - channel-buffer LLR read and flag prefetch
     - LLR reads go first; flags are read in free cycles into a two-word
       buffer, which never runs dry because no leaf is issued during an
       LLR read run
   * - survivor write and traceback read
     - always on different survivor pairs; a codeword starts only with a
       free pair
   * - configuration packet and a codeword in flight
     - the codeword keeps the configuration taken with its descriptor
   * - both channel buffers busy or full
     - ``dmp_tready`` stays low until one is free
   * - both channel buffers free
     - the writer fills buffer 0
   * - both channel buffers full
     - the reader takes the older one, by the sequence numbers
   * - both survivor pairs busy
     - no new codeword starts until the pair being sent is released by the
       acceptance of its last output beat
