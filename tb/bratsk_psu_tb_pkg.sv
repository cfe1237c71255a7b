package bratsk_psu_tb_pkg;

  localparam int PATHS = 13;
  localparam int MAX_LINES = 16384;
  localparam int LATENCY = 3;            // samples from a reset port edge to the ports reacting

  localparam int FROZEN = 0;
  localparam int INFO = 1;
  localparam int PARITY = 2;

  localparam int INTERLEAVER_SIZE = 164;
  localparam logic [47:0] CONFIG_RESET = 48'h2000_0000_0003;   // crc_select and send_failed set

  // RUN STATE
  int    error_count = 0;
  bit    checks_on = 0;                  // set once the power-up reset has acted
  bit    by_tag = 0;                     // order free: outputs are matched by tag
  longint clk_cycle = 0;
  longint dmp_cycle = 0;
  realtime last_activity = 0;

  function automatic void error(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string text);
    $display("NOTE  at %0.3f ns: %s", $realtime, text);
  endfunction

  // VECTORS
  logic [51:0] stream [$];
  logic [35:0] expected [$];

  typedef struct {
    int first;                           // index of the descriptor beat
    int beats;
    bit codeword;
    bit good;
    int log2n;
    int k;
    int list_size;
    int crc;
    int tag;
    int infos;
  } packet_t;

  typedef struct {
    int first;
    int beats;
    int tag;
  } output_t;

  packet_t packets [$];
  output_t outputs [$];

  function automatic int crc_length(int crc);
    case (crc)
      0: return 6;
      1: return 11;
      default: return 24;
    endcase
  endfunction

  function automatic int crc_generator(int crc);
    case (crc)
      0: return 'h21;                    // D^6 + D^5 + 1
      1: return 'h621;                   // D^11 + D^10 + D^9 + D^5 + 1
      default: return 'hb2b117;          // gCRC24C
    endcase
  endfunction

  // CONFIGURATION FIELDS
  function automatic bit interleave_of(logic [47:0] setting);
    return setting[2];
  endfunction

  function automatic bit crc_ones_of(logic [47:0] setting);
    return setting[3];
  endfunction

  function automatic logic [15:0] rnti_of(logic [47:0] setting);
    return setting[19:4];
  endfunction

  // one step of the division by the generator, first bit highest
  function automatic int crc_step(int remainder, bit value, int crc);
    int top;
    top = 1 << crc_length(crc);
    remainder = (remainder << 1) | int'(value);
    if ((remainder & top) != 0)
      remainder ^= top | crc_generator(crc);
    return remainder;
  endfunction

  // A CRC24C path passes when its remainder equals that of 24 leading ones
  // (with crc_ones) plus the RNTI on the last 16 bits. Other CRCs pass at 0.
  function automatic bit crc_passes(logic [511:0] bits, int count, int crc, logic [47:0] setting);
    int remainder;
    int target;
    remainder = 0;
    for (int i = 0; i < count; i++)
      remainder = crc_step(remainder, bits[i], crc);
    target = 0;
    if (crc == 2) begin
      if (crc_ones_of(setting)) begin
        for (int i = 0; i < 24; i++)
          target = crc_step(target, 1'b1, crc);
        for (int i = 0; i < count; i++)
          target = crc_step(target, 1'b0, crc);
      end
      target ^= int'(rnti_of(setting));
    end
    return remainder == target;
  endfunction

  // The bench does not model the interleaver, so interleaved codewords are
  // left to the expected beats.
  function automatic bit crc_known(int packet, logic [47:0] setting);
    return !(interleave_of(setting) && packets[packet].crc == 2);
  endfunction

  function automatic int llr_value(logic [5:0] field);
    return field[5] ? int'(field) - 64 : int'(field);
  endfunction

  function automatic int channel_llr(int packet, int index);
    logic [51:0] beat;
    beat = stream[packets[packet].first + 1 + index / 8];
    return llr_value(beat[6 * (index % 8) +: 6]);
  endfunction

  function automatic int leaf_kind(int packet, int leaf);
    logic [51:0] beat;
    int size;
    size = 1 << packets[packet].log2n;
    beat = stream[packets[packet].first + 1 + size / 8 + leaf / 16];
    if (beat[leaf % 16])
      return FROZEN;
    if (beat[16 + leaf % 16])
      return PARITY;
    return INFO;
  endfunction

  // Split the stream at tlast and judge each packet by the rules of the
  // demapper stream, so that the bench knows which codewords enter a buffer.
  // The configuration in force runs along the stream, because the
  // interleaver limits K.
  function automatic void parse_stream();
    packet_t packet;
    logic [47:0] setting;
    int start;
    start = 0;
    setting = CONFIG_RESET;
    for (int i = 0; i < stream.size(); i++) begin
      if (stream[i][48]) begin
        packet = '{default: 0};
        packet.first = start;
        packet.beats = i - start + 1;
        packet = judged(packet, setting);
        if (packet.good && !packet.codeword)
          setting = stream[packet.first][47:0];
        packets.push_back(packet);
        start = i + 1;
      end
    end
    if (start != stream.size())
      error($sformatf("stream ends with %0d beats after the last tlast", stream.size() - start));
  endfunction

  function automatic packet_t judged(packet_t packet, logic [47:0] setting);
    logic [51:0] descriptor;
    int size;
    descriptor = stream[packet.first];
    packet.codeword = descriptor[47:44] == 1;
    packet.good = 0;
    if (descriptor[47:44] == 2) begin
      packet.good = packet.beats == 1;
      return packet;
    end
    if (!packet.codeword)
      return packet;
    packet.log2n = descriptor[43:40];
    packet.k = descriptor[39:30];
    packet.list_size = descriptor[29:25];
    packet.crc = descriptor[24:23];
    packet.tag = descriptor[21:14];
    if (packet.log2n < 5 || packet.log2n > 10 || packet.list_size < 1 || packet.list_size > PATHS || packet.crc > 2)
      return packet;
    size = 1 << packet.log2n;
    if (packet.k < crc_length(packet.crc) + 1 || packet.k > 512 || packet.k > size)
      return packet;
    if (interleave_of(setting) && packet.crc == 2 && packet.k > INTERLEAVER_SIZE)
      return packet;
    if (packet.beats != 1 + 3 * size / 16)
      return packet;
    packet.good = 1;
    packet.infos = 0;
    for (int leaf = 0; leaf < size; leaf++)
      if (leaf_kind_of(packet, leaf) == INFO)
        packet.infos++;
    packet.good = packet.infos == packet.k;
    return packet;
  endfunction

  function automatic int leaf_kind_of(packet_t packet, int leaf);
    logic [51:0] beat;
    beat = stream[packet.first + 1 + (1 << packet.log2n) / 8 + leaf / 16];
    if (beat[leaf % 16])
      return FROZEN;
    if (beat[16 + leaf % 16])
      return PARITY;
    return INFO;
  endfunction

  function automatic void parse_expected();
    output_t item;
    int start;
    start = 0;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i][32]) begin
        item.first = start;
        item.beats = i - start + 1;
        item.tag = expected[start][7:0];
        outputs.push_back(item);
        start = i + 1;
      end
    end
    if (start != expected.size())
      error("expected output ends without tlast");
  endfunction

  function automatic int output_of_tag(int tag);
    for (int i = 0; i < outputs.size(); i++)
      if (outputs[i].tag == tag)
        return i;
    return -1;
  endfunction

  function automatic string describe(int packet);
    return $sformatf("N=%0d K=%0d L=%0d tag=%02x", 1 << packets[packet].log2n, packets[packet].k,
                     packets[packet].list_size, packets[packet].tag);
  endfunction

  // CODEWORD LEDGER
  // Every accepted codeword gets a serial number. The order queue holds the
  // serials in descriptor order until they come out or are known to be lost.
  localparam int MUST = 0;
  localparam int MAY = 1;                // may be lost: the writer may have seen its busy flag
  localparam int DROPPED = 2;            // taken by the core before a core reset
  localparam int LOST = 3;               // a may-be-lost codeword that a younger one passed

  typedef struct {
    int           packet;
    int           state;
    logic [47:0]  config_word;
    int           start_reset_age;       // samples of rst_n low at its first command
    bit           final_known;
    int           final_slot;
    bit           final_pass;
    logic [511:0] final_bits;
  } codeword_t;

  codeword_t ledger [int];
  int      order [$];
  int      next_serial = 0;
  int      waiting [$];                  // accepted into a buffer, not started
  realtime waiting_time [$];             // when its last beat was accepted
  longint  waiting_cycle [$];
  int      in_core [$];                  // started, output not finished
  int      started_count = 0;
  int      finished_count = 0;
  logic [47:0] live_config = CONFIG_RESET;

  function automatic int packet_of(int serial);
    return ledger[serial].packet;
  endfunction

  function automatic void codeword_accepted(int packet);
    codeword_t entry;
    entry = '{default: 0};
    entry.packet = packet;
    entry.state = MUST;
    entry.config_word = live_config;
    ledger[next_serial] = entry;
    order.push_back(next_serial);
    waiting.push_back(next_serial);
    waiting_time.push_back($realtime);
    waiting_cycle.push_back(clk_cycle);
    next_serial++;
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    foreach (order[i])
      if (ledger[order[i]].state == MUST)
        total++;
    return total;
  endfunction

  function automatic int waiting_must();
    int total;
    total = 0;
    foreach (waiting[i])
      if (ledger[waiting[i]].state == MUST)
        total++;
    return total;
  endfunction

  // A core reset drops every codeword that has had its first command, and
  // every waiting one stays due. A codeword whose first command is seen in
  // the last sample before the reset acts can have had its busy flag for a
  // single cycle, too short for the writer to see, so it may start again and
  // come out once.
  function automatic void core_reset_drops();
    string tags;
    int serial;
    tags = "";
    while (in_core.size() > 0) begin
      serial = in_core.pop_back();
      if (ledger[serial].start_reset_age == LATENCY) begin
        ledger[serial].state = MAY;
        waiting.push_front(serial);
        waiting_time.push_front($realtime);
        waiting_cycle.push_front(clk_cycle);
        note($sformatf("codeword %02x started just before the core reset acted and may start again",
                       packets[ledger[serial].packet].tag));
      end else begin
        ledger[serial].state = DROPPED;
        tags = {$sformatf(" %02x", packets[ledger[serial].packet].tag), tags};
      end
    end
    if (tags != "")
      note($sformatf("core reset drops tags%s", tags));
  endfunction

  // A codeword that comes out passes every older one that is still due.
  function automatic int output_received(int tag);
    int index;
    int serial;
    int late;
    int kept [$];
    index = -1;
    foreach (order[i])
      if (index < 0 && packets[ledger[order[i]].packet].tag == tag && ledger[order[i]].state <= MAY)
        index = i;
    finished_count++;
    if (index < 0) begin
      foreach (ledger[i])
        if (packets[ledger[i].packet].tag == tag && ledger[i].state >= DROPPED)
          index = i;
      if (index >= 0)
        error($sformatf("output of tag %02x, a codeword that a core reset dropped or a younger one passed", tag));
      else
        error($sformatf("output of tag %02x that was not sent or came out twice", tag));
      return -1;
    end

    serial = order[index];
    late = -1;
    for (int i = 0; i < index; i++)
      if (ledger[order[i]].state == MUST && late < 0)
        late = order[i];
    output_order: assert (late < 0)
    else error($sformatf("output of tag %02x comes before tag %02x, which was accepted earlier", tag,
                         packets[ledger[late].packet].tag));
    for (int i = 0; i < order.size(); i++) begin
      if (i > index || (i < index && ledger[order[i]].state == MUST))
        kept.push_back(order[i]);
      else if (i < index) begin
        if (ledger[order[i]].state == MAY)
          ledger[order[i]].state = LOST;
        forget(order[i]);
      end
    end
    order = kept;
    forget(serial);
    return serial;
  endfunction

  function automatic bit still_due(int serial);
    foreach (order[i])
      if (order[i] == serial)
        return ledger[serial].state == MUST;
    return 0;
  endfunction

  // A due codeword that a failed check has written off, so that the phase goes on
  function automatic void write_off(int serial);
    int kept [$];
    ledger[serial].state = LOST;
    foreach (order[i])
      if (order[i] != serial)
        kept.push_back(order[i]);
    order = kept;
    forget(serial);
  endfunction

  // remove a codeword from the waiting and in-core lists
  function automatic void forget(int serial);
    int index;
    index = -1;
    foreach (waiting[i])
      if (waiting[i] == serial)
        index = i;
    if (index >= 0) begin
      waiting.delete(index);
      waiting_time.delete(index);
      waiting_cycle.delete(index);
    end
    index = -1;
    foreach (in_core[i])
      if (in_core[i] == serial)
        index = i;
    if (index >= 0)
      in_core.delete(index);
  endfunction

  // SHARED CONTROLS
  int  send_queue [$];                   // packet indices for the demapper driver
  int  gap_percent = 0;
  int  stall_percent = 0;
  bit  ready_hold = 0;                   // hold dec_tready low
  int  packets_sent = 0;
  int  hold_at = -1;                     // keep back the last beat of this packet in sending order
  int  target_packet = -1;               // packet whose handover the reset sweep watches
  bit  target_last_edge = 0;             // its last beat is accepted at the coming dmp_clk edge
  bit  target_penultimate_edge = 0;
  int  codeword_leaf = -1;               // leaf reached in the codeword in decode
  bit  decoding = 0;                     // a codeword holds its channel buffer in the core
  int  codeword_packet = -1;
  bit  channel_reading = 0;              // the codeword in decode has channel LLR reads to come
  bit  dmp_stall_seen = 0;               // a long run of dmp_tvalid high with dmp_tready low

  // A buffer is no longer free once its codeword's last beat is accepted. It
  // stays held while the codeword waits, and from its first command at least
  // until its last channel LLR read. The window after the last beat of the
  // watched codeword runs while the codeword in decode still reads.
  int  window_packet = -1;
  bit  window_open = 0;
  bit  window_closed = 0;
  int  window_edges = 0;                 // dmp_clk edges in the window
  bit  window_offered = 0;               // the next packet offered at the first edge

  // Seeded xorshift, kept apart from $urandom so that runs repeat.
  localparam int unsigned PRNG_SEED = 32'h1234_5678;
  int unsigned prng_state = PRNG_SEED;

  function automatic int unsigned prng();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  // NEXT PHASE
  // The case and the ledger go, so that the next phase starts as a run of its own.
  function automatic void clear_phase();
    stream.delete();
    expected.delete();
    packets.delete();
    outputs.delete();

    ledger.delete();
    order.delete();
    next_serial = 0;
    waiting.delete();
    waiting_time.delete();
    waiting_cycle.delete();
    in_core.delete();
    started_count = 0;
    finished_count = 0;
    live_config = CONFIG_RESET;

    by_tag = 0;
    send_queue.delete();
    ready_hold = 0;
    packets_sent = 0;
    hold_at = -1;
    target_packet = -1;
    codeword_leaf = -1;
    decoding = 0;
    codeword_packet = -1;
    channel_reading = 0;
    dmp_stall_seen = 0;
    window_packet = -1;
    window_open = 0;
    window_closed = 0;
  endfunction

endpackage
