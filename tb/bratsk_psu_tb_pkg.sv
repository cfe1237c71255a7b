package bratsk_psu_tb_pkg;

  localparam int PATHS = 13;
  localparam int MAX_LINES = 16384;
  localparam int LATENCY = 3;            // samples from a reset port edge to the ports reacting

  localparam int FROZEN = 0;
  localparam int INFO = 1;
  localparam int PARITY = 2;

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
  function automatic void parse_stream();
    packet_t packet;
    int start;
    start = 0;
    for (int i = 0; i < stream.size(); i++) begin
      if (stream[i][48]) begin
        packet = '{default: 0};
        packet.first = start;
        packet.beats = i - start + 1;
        packets.push_back(judged(packet));
        start = i + 1;
      end
    end
    if (start != stream.size())
      error($sformatf("stream ends with %0d beats after the last tlast", stream.size() - start));
  endfunction

  function automatic packet_t judged(packet_t packet);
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

  // CODEWORD BOOKKEEPING
  int      waiting [$];                  // accepted into a buffer, not started
  realtime waiting_time [$];             // when its last beat was accepted
  int      in_core [$];                  // started, output not finished
  int      must_count [int];             // by tag: packets that must still come out
  int      may_count [int];              // by tag: packets that may come out
  int      started_count = 0;
  int      finished_count = 0;

  function automatic void codeword_accepted(int packet);
    waiting.push_back(packet);
    waiting_time.push_back($realtime);
    if (!must_count.exists(packets[packet].tag))
      must_count[packets[packet].tag] = 0;
    must_count[packets[packet].tag]++;
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    foreach (must_count[tag])
      total += must_count[tag];
    return total;
  endfunction

  // A core reset may drop every codeword in the core. Their outputs become optional.
  function automatic void core_reset_drops();
    int tag;
    foreach (in_core[i]) begin
      tag = packets[in_core[i]].tag;
      if (must_count[tag] > 0)
        must_count[tag]--;
      if (!may_count.exists(tag))
        may_count[tag] = 0;
      may_count[tag]++;
    end
    in_core.delete();
  endfunction

  function automatic void output_received(int tag);
    int index;
    index = -1;
    foreach (in_core[i])
      if (index < 0 && packets[in_core[i]].tag == tag)
        index = i;
    if (index >= 0)
      in_core.delete(index);
    if (must_count.exists(tag) && must_count[tag] > 0)
      must_count[tag]--;
    else if (may_count.exists(tag) && may_count[tag] > 0)
      may_count[tag]--;
    else
      error($sformatf("output of tag %02x that was not sent or came out twice", tag));
    finished_count++;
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
  bit  dmp_stall_seen = 0;               // a long run of dmp_tvalid high with dmp_tready low

  // Seeded xorshift, kept apart from $urandom so that runs repeat.
  int unsigned prng_state = 32'h1234_5678;

  function automatic int unsigned prng();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

endpackage
