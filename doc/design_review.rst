Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below was shown with a failing case, and the specification
carries its fix. The last column names the test or run that covers it. The
runs of the testbench are listed in the verification document
(doc/verification.rst), and the layout runs in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Four turnaround steps after the leaf port register put the decision
       at the port in cycle c+7, six stalls per information bit,
       3584 + 6·512 = 6656 cycles, over 6,200.
     - Three register stages after the leaf port register: candidates and
       comparisons (c+3), ranks (c+4), slots into the decision port
       registers (c+5). Decision at the port in c+6.
     - Bench assertion that the decision is on the port exactly four
       cycles after the leaf LLRs; RTL assertion in the decode core;
       placed STA at SS on the three stages.
   * - R2
     - high
     - The g at stages 9 to 6 right after leaf 32k-1 needs crossbar selects
       from the new pointer rows, which exist only in the cycle the
       decision is formed. Riding with the decision, it reads the old
       path's LLRs for every slot whose parent changed.
     - That command waits one cycle, at most 30 a codeword. Budget at most
       6,169 cycles.
     - Run ``permutation``: the engine model checks every core's read data
       against its own copy of each path's stages. ``workload`` prints
       codeword_cycles, at most 6,200.
   * - R3
     - medium
     - The next codeword starts before the last decision of the previous
       one returns, so that selection would write pointer rows, metrics and
       slots over the new codeword's state.
     - A codeword bit and the list size travel with every selection stage.
       A selection of the previous codeword writes only the survivor record
       and its final metrics.
     - Run ``lists`` (list size changing both ways) and ``lengths``
       (N = 32 after N = 1024), bit-exact; RTL assertions in the selection
       unit and the decode core.
   * - R4
     - medium
     - Parity-check bits of CRC6 codes taken as frozen read 0, taken as
       information they enter the CRC. Either way the right path is lost.
     - Parity-check flags in each channel word, a 5-bit cyclic parity
       register per slot copied with the pointer rows, and a decision of
       (own slot, parity bit) without a stall.
     - Run ``crc6pc`` with parity-check bits of value 1, bit-exact against
       the model's TS 38.212 encoder.
   * - R5
     - high
     - A demapper reset one ``dmp_clk`` edge after a full flag rises clears
       the header registers while the core takes the buffer, and the writer
       refills the buffer that the core reads.
     - Header and configuration holding registers are not reset by
       ``dmp_rst_n``; the reader holds a busy flag per buffer; after a
       demapper reset both buffers count as taken for one handshake round
       trip. Full flags clear only while both resets are asserted.
     - Run ``dmp_reset``, sweeping the reset across the handover with the
       core idle and busy.
   * - R6
     - medium
     - For N = 32 the channel is stage 5, which the engine keeps. A stage-4
       f looks like one of a longer code, and the engine uses its stale
       stage-5 registers.
     - Command field ``eng_cmd_src``.
     - Run ``lengths`` (N = 1024, 32, 64, ...) with an engine model that
       keeps its registers across codewords.
   * - R7
     - medium
     - With ``dec_tready`` low for two codeword times, a third codeword
       writes its first step into the survivor pair still being read out.
     - A pair is released only when its last output beat is accepted; the
       sequencer waits for a free pair.
     - Run ``backpressure``: each codeword once, in order, bit-exact, and
       ``dmp_tready`` drops during the stall. Phase buffers_held and check
       both_held: ``dmp_tready`` stays low while both channel buffers are
       held.
   * - R8
     - medium
     - A clock gate whose enable resets to off passes no edge during
       reset, so synchronous resets behind it never act.
     - The clock-gate wrapper opens while its domain's reset is asserted.
     - Four-state Icarus reset simulation with list size 1 first, then the
       full list size: no control output unknown.
   * - R9
     - high
     - One row of sixteen banks and two buffers leaves under 3 um per pin
       channel and a 17 um port strip for 816 read-bus nets.
     - Two rows of eight banks with a channel buffer at each west end, the
       crossbar between the rows, the field west of the survivor memories.
     - First global route on the placed floorplan; the floorplan check in
       CI fails on a pin channel narrower than its minimum.
   * - R10
     - medium
     - A trunk to the middle of the north strip leaves the southeast sinks
       about 418 um of clock route away, 315 to 395 ps at SS.
     - The trunk ends at the centroid of the ``clk`` sinks.
     - After the clock tree, the insertion and skew script at SS and FF on
       the survivor memories' clock pins and the ``dec_*`` registers.
   * - R11
     - low
     - The halving logic of the revision needs about 160 ps at SS, more
       than the 100 ps kept on the channel-buffer read path.
     - Keep at least 200 ps of setup slack on that path in the base design.
     - Base STA at SS on the channel-buffer-to-``eng_rd_data`` paths,
       compared with the revision's run.
   * - D1
     - medium
     - With the flags read from the channel buffer when each leaf is due,
       a leaf right after an LLR read run waits for the read port, which
       adds stalls outside the budget.
     - Flags are prefetched into a two-word buffer in free read cycles, and
       the next codeword's first words are read while the current one runs.
     - ``workload`` codeword_cycles against the model's count.
   * - D2
     - low
     - The requirements ask for a Bose-Nelson stage for list sizes that are
       not powers of two. A pairwise rank matrix ranks any number of
       candidates, so that stage has no work.
     - The selection ranks by a comparison matrix pruned of the
       comparisons whose result is known. ``LIST_SIZE`` of 12 to 16 uses the
       same structure.
     - Run ``lists`` with list sizes 3 and 12.
   * - D3
     - medium
     - A codeword whose full flag rose just before a demapper reset is lost
       if the reset clears the flag before the core sees it.
     - Full flags are cleared by the handshake, and by reset only when both
       domains are in reset.
     - Run ``dmp_reset`` (reset one to three ``dmp_clk`` edges after the
       last beat).
   * - R12
     - high
     - NR downlink CRC24C codewords (PDCCH, PBCH) are interleaved before
       polar coding, and PDCCH adds 24 leading ones to the CRC and masks
       its last 16 bits with the RNTI. The plain divisibility check fails
       every such path, and the payload would leave in interleaved order.
     - Configuration fields ``interleave``, ``crc_ones`` and ``rnti``,
       carried with each codeword and used for CRC24C only. A path passes
       when its deinterleaved remainder equals the constant of the leading
       ones XOR the RNTI, and the payload leaves deinterleaved. K above 164
       with ``interleave`` set is malformed.
     - Phase interleaved of run ``+test=final_path``.
   * - R13
     - medium
     - Two codewords wait in the buffers across a reset of either domain.
       Without a record of which was filled first, the reader may take the
       newer one, so the output order was left free.
     - A 2-bit sequence number per buffer, one more than the other
       buffer's at each fill. The reader takes the older of two full
       buffers, so the order holds except for a codeword that a core reset
       drops.
     - Phase reset_order of run ``+test=resets``.
   * - R14
     - high
     - A core reset a few cycles after the reader raises ``busy`` clears it
       before ``full`` has come back low. The reader then takes the same
       buffer again on its stale ``full`` while the writer, which saw
       ``busy`` rise and fall, refills it.
     - The writer drops ``full`` when it sees ``busy`` rise. After a core
       reset the reader keeps ``busy`` low and ignores both full flags for
       16 ``clk`` cycles, against a round trip of about 8.3 cycles. The
       reader raises ``busy`` only when the codeword's first command enters
       the engine port register, so a reset that takes the command out of
       the pipeline leaves the buffer full.
     - Phases core_reset_waiting and core_reset_short of run
       ``+test=resets``.
   * - R15
     - medium
     - The next codeword's first command follows leaf N-1 by one cycle.
       A last selection that reads the new codeword's start state, or a
       frozen last leaf whose metric update is lost, changes the final
       metrics and so the sent path.
     - A codeword bit travels down the selection pipeline, and the final
       metrics are captured after the last leaf of any type. The interface
       states that the next codeword's first command does not change them.
     - Phase tail of run ``+test=final_path``.

R12 to R15 come from a second review. On the RTL before the fixes (commit
dcbcdcf) the phases interleaved, reset_order and core_reset_short failed,
and tail passed, so its check was seen to fail on a broken copy instead. On
commit 3e525f0 and later every phase passes (doc/verification.rst has the
messages and figures).
