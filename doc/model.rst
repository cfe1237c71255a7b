Reference model
===============

The reference model of bratsk_psu is ``model/polar_list_model.py``. It takes
the demapper stream of the block, packet by packet, and gives the
decoded-bit stream that the block must produce, bit for bit. It also gives
the engine command sequence of every codeword and from it the cycles from one
codeword's first command to the next codeword's first command. The model
follows the document "Interface of bratsk_psu" in its sections Engine
contract, Demapper stream and Decoded-bit stream. It is written in Python 3.11
with the standard library only.

The model decodes with whole LLR arrays per path and copies them at a
selection. Pointers, banks and reference counts are not modelled, because
they cannot be seen at the ports.

Functions
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - function
     - result
   * - ``crc_parity``, ``crc_attach``
     - CRC bits of TS 38.212 section 5.1, and the CRC-coded sequence c with the 24 leading ones and the RNTI mask of section 7.3.2 for CRC24C
   * - ``crc_target``, ``crc_passes``
     - the remainder that a passing sequence leaves, and the check
   * - ``interleave_bits``, ``deinterleave_bits``
     - the interleaver of TS 38.212 section 5.3.1.1 for K up to 164 (``interleaver_pattern``)
   * - ``leaf_kinds``
     - frozen, information and parity-check leaves of an (N, K) code
   * - ``encode``
     - leaf vector u with CRC, interleaving and parity-check bits, and x = u F^(x)n in natural order
   * - ``channel_llrs``
     - BPSK over AWGN at a given Es/N0 from a seeded generator, quantized LLRs
   * - ``decode``
     - list decoding as the block does it: final metrics, every path, the sent slot, and a trace of each information and parity-check leaf (leaf LLRs, parents, bits, metrics)
   * - ``Configuration``
     - fields of the configuration descriptor and their reset values
   * - ``sc_decode``
     - plain SC with the same arithmetic, for comparison
   * - ``commands``, ``codeword_cycles``
     - engine commands of a codeword with their cycles (op, ``eng_cmd_src``, stage, offset, leaf)
   * - ``BlockModel``
     - stream parser with configuration, malformed-packet checks and the ``dropped`` count, then the output packets; with ``halving`` it decodes as the revision ``bratsk_psu_eco``
   * - ``halve_llr``
     - the halving of a channel LLR in that revision, toward zero

Run on a stream file, the model prints the expected output beats with one
comment line per codeword. With ``--trace`` it adds every selection with
the cycle of its leaf command, which is the first thing to compare when a
testbench run disagrees::

   python3 model/polar_list_model.py tests/cases/permutation.stream.hex --trace

With ``--halving`` it decodes as the revision ``bratsk_psu_eco``. A codeword
whose descriptor has the ``halve`` flag is then decoded from its channel
LLRs halved toward zero (``halve_llr``), as "Revision bratsk_psu_eco: LLR
halving" has it in section Function. Without the option the flag is only
echoed in the status beat, as in the base design.

Construction and channel
------------------------

The frozen set comes from the polarization weight of each leaf index,
the sum of beta^j over its set bits j, with beta = 2^(1/4). The K most
reliable leaves carry information. No two indices below 1024 have the
same weight, and the self-test checks that the smallest gap is far above
floating-point noise.

CRC6 codes get three parity-check leaves placed as in TS 38.212 section
5.3.1.2 with E = N. The least reliable leaves of the K + 3 used ones take
them, except that one goes to the most reliable leaf of least row weight
when N - K + 3 > 192.

Channel LLRs are 8 per unit of amplitude, rounded half up and saturated to
-31..31. At the signal-to-noise ratios used below their mean magnitude is
8 to 11. We did not take a larger scale because the g function saturates at
31. At 12 per unit, list size 16 loses more codewords than plain SC at an
Es/N0 of -1.5 dB (rate 1/2, N = 1024), and the list no longer serves a test.

Readings of the interface
-------------------------

Three points of the interface document are read as follows, and the model
says so where it implements them.

- At a parity-check leaf the parity register is left as it is, as in the
  encoder of TS 38.212 section 5.3.1.2. A register that also XORs the bit
  into y0 differs when two parity-check leaves share a residue mod 5, and
  codewords 47, 48 and 49 of ``crc6pc`` are lost under that reading.
- Only the decision of leaf N-1 is left unsent. When frozen leaves follow the
  last information leaf, that leaf still stalls them. Codeword 76 of
  ``malformed`` has a frozen last leaf.
- With ``send_failed`` 0, the data beats are left out whenever the sent path
  fails the CRC, also under ``crc_select`` 0.

Fault variants
--------------

``decode`` takes two options that make it decode wrongly, so that the
generator can show that a case catches a fault. ``parity_clears`` clears y0
at a parity-check leaf. ``tail_fault`` corrupts leaf N-1:

- ``start``: the leaf is handled on the state that the next codeword's
  first command writes (slot 0 alone, metric 0), as in a block that lets
  that command reach the last selection.
- ``drop``: the metric update of a frozen or parity-check last leaf is lost,
  so the final metrics are those before it.

No vector file is written with either option.

Vectors
-------

``python3 model/make_cases.py`` writes every file in ``tests/cases/`` from
fixed seeds, and the same command always gives the same files. It checks
what each case is for (for example that the list is needed, or that the
parity-check bits are 1) and stops on an assertion when a change of the
model breaks that. Each file starts with a comment line that names the
command.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``NAME.stream.hex``
     - one demapper beat per line, 13 hex digits: bit 48 ``dmp_tlast``, bits 47:0 ``dmp_tdata``; a last line with only bit 51 set
   * - ``NAME.expect.hex``
     - one output beat per line, 9 hex digits: bit 32 ``dec_tlast``, bits 31:0 ``dec_tdata``; a last line with only bit 35 set
   * - ``cases.txt``
     - per case, every codeword as N/K/L/CRC/tag with its predicted cycles
   * - ``eco_NAME.*``, ``eco_cases.txt``
     - the same for the cases of the revision ``bratsk_psu_eco``, written by the model with halving

Lines starting with ``//`` are comments, which ``$readmemh`` skips. Packets
in the expect file are in the order of their codewords, and every status
beat carries its codeword's tag. The files of the base design do not depend
on the revision's cases, and regenerating them leaves them byte for byte as
they were.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - case
     - contents
     - finding
     - cycles (largest)
   * - workload
     - six codewords, N = 1024, K = 512, CRC24C, L = 13, Es/N0 -1.5 dB. Plain SC loses five of them, and the CRC picks slot 1 or 3 in three
     - R2
     - 6163
   * - lengths
     - N = 1024, 32, 64, 1024, 32, 128 with all three CRCs
     - R3, R6
     - 6163
   * - lists
     - eight codewords, N = 256, CRC11, list sizes 13, 1, 12, 3, 13, 4, 1, 13
     - R3
     - 1408
   * - crc6pc
     - nine CRC6 codewords, 12 to 19 payload bits, N = 32 to 256, L = 8 and 13, three parity-check leaves whose free bits are all 1
     - R4
     - 890
   * - ksmall
     - K = crc_len + 1 and K = 512 with CRC24C and CRC11, N = 1024 and 512 (including K = N = 512), and K = 7 with CRC6
     -
     - 6163
   * - permutation
     - three codewords, N = 1024, L = 13, with 37 waiting leaves 32k-1 whose selection moves paths, 64k+31 among them. A fourth (N = 512, K = 256, L = 13) has slot 11 take the rows of slot 1 at waiting leaf 159, where slot 1's row names a bank other than bank 0 and the first parent word differs between the two banks
     - R2
     - 6163
   * - malformed
     - configuration packets and 33 malformed packets between good codewords, ``dropped`` counts 2, 2, 6, 6 and 15 (saturated), ignored fields set. The reserved bits of the first configuration packet are in bits 43:20 (value 0x155), where the new configuration fields left them
     -
     - 1268
   * - backpressure
     - four codewords, N = 512, K = 256, L = 13
     - R7
     - 2951
   * - resets
     - twelve codewords, N = 64 to 256, tags c1 to cc
     - R5, R8
     - 1408
   * - failing
     - a codeword that fails the CRC, sent on the best metric with ``crc_pass`` 0, then a good one
     -
     - 1408
   * - reset_x
     - N = 64 at list size 1, then at the full list size
     - R8
     - 255
   * - interleaved
     - ten codewords and seven configuration packets. PDCCH-like (interleaved, 24 leading ones, RNTI mask, K = 64 to 164, N = 128 to 512) and PBCH-like (interleaved, N = 512, K = 56) at list sizes 8 to 13, two of them sent on a CRC pass in slot 3. One is received with the bit-reversed RNTI and fails. A CRC24C descriptor with K = 200 under ``interleave`` 1 is dropped, a CRC11 one with K = 200 is not, and three CRC24C codewords with leading ones and a mask but no interleaving follow. The last of them (N = 128, K = 80) passes in slot 10 alone, and its target has bit 20 set
     - R12
     - 2669
   * - tail
     - three codewords whose last leaf is an information leaf and whose CRC picks slot 1 or 4, then under ``crc_select`` 0 three whose last one or two leaves are frozen and whose final frozen penalty moves the best metric to slot 1, then one more codeword so that every one of them has a successor. The generator asserts that each of the six is sent differently under the ``start`` fault, and the last three also under ``drop``. A last codeword under ``crc_select`` 0 (N = 64, K = 24, L = 13, last four leaves frozen) ends with slot 0 at 31 and slot 9 at 28, so bit 2 of slot 0's metric decides the sent path
     - R15
     - 1408
   * - eco_halve
     - revision only: six codewords back to back, flag clear, set, clear, set, set, clear (tags a1 to a6, N = 256, 256, 256, 32, 128, 64). The flagged ones come at twice the LLR scale, with many LLRs at ±31 and the values -32, +31, -31, -1, +1, -2, +3 and 0 at LLRs 0 to 7 and N/2 to N/2+7. The generator asserts that each flagged codeword is recovered from its halved LLRs and sent differently from its unhalved ones, and that halving a1 would change its output
     -
     - 1408

A wrong RNTI that differs from the sent one in bit 0 alone does not make a
failing case. That bit is the syndrome of the last information bit, and the
list holds the sibling path at leaf N-1, which then passes. The case uses
the bit-reversed RNTI instead, which a block that maps the field the wrong
way round would accept.

The cycle figure is 2N + (N/4)·log2(N/16) commands, five more for every
information leaf except leaf N-1, and one more for every permutation wait.
With the polarization-weight construction at N = 1024 and K = 512 there are
24 permutation waits, so a codeword takes 3584 + 5·511 + 24 = 6163 cycles,
37 below the limit of 6,200. The list size does not change the figure.

Self-test
---------

``python3 model/test_model.py`` checks the CRC against hand values and long
division, the parity-check encoding against hand examples, the transform
against the Kronecker power, and the engine functions, metric updates and
selection against hand-worked cases (ties included). It decodes noiseless
codewords for every N, for three values of K per CRC, and for every list
size up to N = 128, and with all paths kept it compares the final metrics
with those of every path enumerated. It also checks that list size 1 gives
plain SC, checks the schedule and stall counts, and compares every vector
file with the model. It checks the CRC24C options against long division, the interleaver
patterns for every K up to 164, the decoding of interleaved PDCCH-like and
PBCH-like codewords (right RNTI passes with the sent payload, wrong RNTI,
wrong ``crc_ones`` or no deinterleaving fails), the configuration fields
and the K limit under ``interleave``, and the two tail faults. For the
revision it checks ``halve_llr`` on every 6-bit value, and that a stream of
flagged and unflagged codewords is halved only where the flag is set and
only with ``halving``. The ``eco_*`` vector files are compared with the
model with halving, the others without. The last
line gives the number of tests passed and failed. ``--broken-ties`` ranks
hard decisions first on equal metrics, and the selection test and the
vector comparison then fail.
