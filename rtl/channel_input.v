// Demapper stream parser and the two ping-pong channel buffers with their handover to the core clock.
module channel_input #(
  parameter LIST_SIZE = 16
) (
  // DEMAPPER DOMAIN
  input         dmp_clock,
  input         dmp_reset_n,
  input         core_reset_in_dmp_n,
  input  [47:0] dmp_tdata,
  input         dmp_tvalid,
  input         dmp_tlast,
  output        dmp_tready,

  // CORE DOMAIN
  input         clock,
  input         reset_n,
  input         scan_enable,
  output        codeword_ready,
  output        header_buffer,
  output [3:0]  header_log2n,
  output [9:0]  header_k,
  output [4:0]  header_list_size,
  output [1:0]  header_crc_type,
  output        header_halve,
  output [7:0]  header_tag,
  output        header_crc_select,
  output        header_send_failed,
  output [3:0]  header_dropped,
  output        header_interleave,
  output        header_crc_ones,
  output [15:0] header_rnti,
  input         codeword_accept,
  input         first_command,
  input         buffer_release,
  input         release_buffer,
  input         read_enable,
  input         read_buffer,
  input  [6:0]  read_address,
  output [63:0] read_data
);

  localparam PARSE_DESCRIPTOR = 2'd0;
  localparam PARSE_BODY       = 2'd1;
  localparam PARSE_DISCARD    = 2'd2;

  localparam SECTION_LLR_LOW  = 2'd0;
  localparam SECTION_LLR_HIGH = 2'd1;
  localparam SECTION_FLAGS    = 2'd2;

  localparam HOLD_CYCLES = 3'd7;
  localparam [4:0] CORE_HOLD_CYCLES = 5'd16;

  // PORT REGISTERS
  reg [47:0] beat_data;
  reg        beat_last;
  reg        beat_valid;                // port register holds a beat not yet consumed
  reg        ready;

  wire accept = dmp_tvalid & ready;

  always @(posedge dmp_clock) begin
    if (accept) begin
      beat_data <= dmp_tdata;
      beat_last <= dmp_tlast;
    end
  end

  assign dmp_tready = ready;

  // PARSER STATE
  reg [1:0]  parse_state;
  reg        phase;                     // second write of a body beat
  reg [1:0]  section;
  reg [6:0]  word_count;
  reg [6:0]  word_limit;                // N/8 - 1 of the packet in progress
  reg [9:0]  packet_k;
  reg [10:0] info_count;
  reg        target;
  reg [3:0]  dropped_count;
  reg        config_crc_select;
  reg        config_send_failed;
  reg        config_interleave;
  reg        config_crc_ones;
  reg [15:0] config_rnti;
  reg [2:0]  hold_count;
  reg [1:0]  full;

  wire [1:0] busy_seen;

  // DESCRIPTOR FIELDS
  wire [3:0] field_type      = beat_data[47:44];
  wire [3:0] field_log2n     = beat_data[43:40];
  wire [9:0] field_k         = beat_data[39:30];
  wire [4:0] field_list_size = beat_data[29:25];
  wire [1:0] field_crc_type  = beat_data[24:23];

  reg [4:0] field_crc_length;

  always @(*) begin
    case (field_crc_type)
      2'd0:    field_crc_length = 5'd6;
      2'd1:    field_crc_length = 5'd11;
      default: field_crc_length = 5'd24;
    endcase
  end

  wire [10:0] field_length = 11'd1 << field_log2n;
  wire        log2n_ok     = (field_log2n >= 4'd5) & (field_log2n <= 4'd10);
  wire        k_ok         = (field_k > {5'd0, field_crc_length}) & (field_k <= 10'd512) & ({1'b0, field_k} <= field_length);
  wire        list_ok      = (field_list_size != 5'd0) & (field_list_size <= LIST_SIZE);
  wire        crc_type_ok  = field_crc_type != 2'd3;
  wire        pattern_ok   = ~config_interleave | (field_crc_type != 2'd2) | (field_k <= 10'd164);
  wire        codeword_ok  = (field_type == 4'd1) & log2n_ok & k_ok & list_ok & crc_type_ok & pattern_ok;
  wire        config_type  = field_type == 4'd2;

  wire [6:0] field_word_limit = field_length[9:3] - 7'd1;

  // BUFFER CHOICE
  wire       holding_off = hold_count != HOLD_CYCLES;
  wire [1:0] buffer_free = ~full & ~busy_seen & {2{~holding_off}};
  wire       any_free    = buffer_free[0] | buffer_free[1];
  wire       free_choice = ~buffer_free[0];

  // BEAT DECODE
  wire in_descriptor = beat_valid & (parse_state == PARSE_DESCRIPTOR);
  wire in_discard    = beat_valid & (parse_state == PARSE_DISCARD);
  wire body_first    = beat_valid & (parse_state == PARSE_BODY);

  // A good descriptor waits in the port register until a buffer is free.
  wire start_codeword = in_descriptor & codeword_ok & ~beat_last & any_free;
  wire descriptor_stall = in_descriptor & codeword_ok & ~beat_last & ~any_free;
  wire set_config = in_descriptor & config_type & beat_last;
  wire descriptor_bad = in_descriptor & ~descriptor_stall & ~start_codeword & ~set_config;

  wire word_wrap    = word_count == word_limit;
  wire expected_end = (section == SECTION_FLAGS) & word_wrap;
  wire info_match   = info_count == {1'b0, packet_k};
  wire body_done    = phase & (expected_end | beat_last);
  wire complete     = phase & expected_end & beat_last & info_match;
  wire body_bad     = body_done & ~complete;

  // Ready is decided a cycle ahead, so the target buffer counts as taken from the first
  // half-write of a beat with dmp_tlast, one edge before full rises.
  wire       closing       = (body_first & beat_last) | complete;
  wire [1:0] completing    = {closing & target, closing & ~target};
  wire [1:0] free_next     = buffer_free & ~completing;
  wire       any_free_next = free_next[0] | free_next[1];

  wire consume = (in_descriptor & ~descriptor_stall) | in_discard | body_first;
  wire drop    = descriptor_bad | body_bad;

  // INFORMATION LEAVES
  wire [15:0] info_flags = ~beat_data[15:0] & ~beat_data[31:16];
  reg  [4:0]  info_beat_count;
  integer i;

  always @(*) begin
    info_beat_count = 5'd0;
    for (i = 0; i < 16; i = i + 1)
      info_beat_count = info_beat_count + {4'd0, info_flags[i]};
  end

  // PARSER
  always @(posedge dmp_clock) begin
    if (!dmp_reset_n) begin
      beat_valid <= 1'b0;
      ready <= 1'b0;
      parse_state <= PARSE_DESCRIPTOR;
      phase <= 1'b0;
      hold_count <= 3'd0;
      dropped_count <= 4'd0;
      config_crc_select <= 1'b1;
      config_send_failed <= 1'b1;
      config_interleave <= 1'b0;
      config_crc_ones <= 1'b0;
      config_rnti <= 16'd0;
    end else begin
      if (holding_off)
        hold_count <= hold_count + 3'd1;

      if (accept)
        beat_valid <= 1'b1;
      else if (consume)
        beat_valid <= 1'b0;

      ready <= ~accept & ~(beat_valid & ~consume) & ~holding_off & any_free_next;

      phase <= body_first;

      if (set_config) begin
        config_crc_select <= beat_data[0];
        config_send_failed <= beat_data[1];
        config_interleave <= beat_data[2];
        config_crc_ones <= beat_data[3];
        config_rnti <= beat_data[19:4];
      end

      if (complete) begin
        dropped_count <= 4'd0;
      end else if (drop & (dropped_count != 4'd15)) begin
        dropped_count <= dropped_count + 4'd1;
      end

      if (start_codeword)
        parse_state <= PARSE_BODY;
      else if (descriptor_bad & ~beat_last)
        parse_state <= PARSE_DISCARD;
      else if (in_discard & beat_last)
        parse_state <= PARSE_DESCRIPTOR;
      else if (body_done & beat_last)
        parse_state <= PARSE_DESCRIPTOR;
      else if (body_done)
        parse_state <= PARSE_DISCARD;
    end
  end

  // PACKET COUNTERS
  wire write_enable = body_first | phase;

  always @(posedge dmp_clock) begin
    if (start_codeword) begin
      target <= free_choice;
      word_limit <= field_word_limit;
      packet_k <= field_k;
      section <= SECTION_LLR_LOW;
      word_count <= 7'd0;
      info_count <= 11'd0;
    end else if (write_enable) begin
      if (word_wrap) begin
        word_count <= 7'd0;
        section <= section + 2'd1;
      end else begin
        word_count <= word_count + 7'd1;
      end
      if (body_first & (section == SECTION_FLAGS))
        info_count <= info_count + {6'd0, info_beat_count};
    end
  end

  // FULL FLAGS AND SEQUENCE NUMBERS
  // Both survive a demapper reset alone, because a full buffer may already be in the core's hands.
  // A new codeword's number is one more than the other buffer's, so the reader can tell
  // the older of two full buffers.
  reg [1:0] sequence_number [0:1];
  integer b;

  always @(posedge dmp_clock) begin
    for (b = 0; b < 2; b = b + 1) begin
      if (!dmp_reset_n & !core_reset_in_dmp_n)
        full[b] <= 1'b0;
      else if (!dmp_reset_n)
        full[b] <= full[b];
      else if (complete & (target == b[0]))
        full[b] <= 1'b1;
      else if (busy_seen[b])
        full[b] <= 1'b0;
    end
  end

  always @(posedge dmp_clock) begin
    if (!dmp_reset_n & !core_reset_in_dmp_n) begin
      sequence_number[0] <= 2'd0;
      sequence_number[1] <= 2'd0;
    end else if (start_codeword) begin
      sequence_number[free_choice] <= sequence_number[~free_choice] + 2'd1;
    end
  end

  // HOLDING REGISTERS
  // Data only: a demapper reset must not touch the header of a buffer that the core may be reading.
  reg [3:0]  hold_log2n         [0:1];
  reg [9:0]  hold_k             [0:1];
  reg [4:0]  hold_list_size     [0:1];
  reg [1:0]  hold_crc_type      [0:1];
  reg        hold_halve         [0:1];
  reg [7:0]  hold_tag           [0:1];
  reg        hold_crc_select    [0:1];
  reg        hold_send_failed   [0:1];
  reg [3:0]  hold_dropped       [0:1];
  reg        hold_interleave    [0:1];
  reg        hold_crc_ones      [0:1];
  reg [15:0] hold_rnti          [0:1];

  always @(posedge dmp_clock) begin
    if (start_codeword) begin
      hold_log2n[free_choice] <= field_log2n;
      hold_k[free_choice] <= field_k;
      hold_list_size[free_choice] <= field_list_size;
      hold_crc_type[free_choice] <= field_crc_type;
      hold_halve[free_choice] <= beat_data[22];
      hold_tag[free_choice] <= beat_data[21:14];
      hold_crc_select[free_choice] <= config_crc_select;
      hold_send_failed[free_choice] <= config_send_failed;
      hold_dropped[free_choice] <= dropped_count;
      hold_interleave[free_choice] <= config_interleave;
      hold_crc_ones[free_choice] <= config_crc_ones;
      hold_rnti[free_choice] <= config_rnti;
    end
  end

  // BUFFER WRITE DATA
  wire [23:0] llr_chunk   = phase ? beat_data[47:24] : beat_data[23:0];
  wire [7:0]  frozen_byte = phase ? beat_data[15:8] : beat_data[7:0];
  wire [7:0]  parity_byte = phase ? beat_data[31:24] : beat_data[23:16];
  wire [63:0] write_data  = {parity_byte, frozen_byte, llr_chunk, llr_chunk};

  reg [63:0] write_mask;

  always @(*) begin
    case (section)
      SECTION_LLR_LOW:  write_mask = 64'h0000_0000_00FF_FFFF;
      SECTION_LLR_HIGH: write_mask = 64'h0000_FFFF_FF00_0000;
      default:          write_mask = 64'hFFFF_0000_0000_0000;
    endcase
  end

  // CORE RESET HOLD-OFF
  // After a core reset the full flags are ignored for 16 cycles, a round trip through
  // both synchronizers. A busy flag that the reset cleared may still reach the writer,
  // and the full flag that it drops must be seen low before the buffer can be taken again.
  reg  [4:0] core_hold_count;
  wire       core_holding = core_hold_count != CORE_HOLD_CYCLES;

  always @(posedge clock) begin
    if (!reset_n)
      core_hold_count <= 5'd0;
    else if (core_holding)
      core_hold_count <= core_hold_count + 5'd1;
  end

  // CORE SIDE HANDOVER
  // Busy rises only when the codeword's first command enters the engine port register. A core
  // reset before that takes the command out of the pipeline, and the buffer must stay full so
  // that the codeword is taken again after the hold-off.
  wire [1:0] full_seen;
  reg  [1:0] busy;
  reg  [1:0] starting;                  // accepted, first command not yet at the port
  reg  [1:0] released;
  reg        waiting;
  reg        waiting_buffer;
  integer    k;

  // Of two full buffers, the one whose number is one less than the other's is older.
  wire [1:0] takeable    = full_seen & ~busy & ~starting & {2{~core_holding}};
  wire       take        = ~waiting & (takeable[0] | takeable[1]);
  wire       first_older = sequence_number[0] + 2'd1 == sequence_number[1];
  wire       take_choice = (takeable == 2'b11) ? ~first_older : takeable[1];

  always @(posedge clock) begin
    if (!reset_n) begin
      busy <= 2'b00;
      starting <= 2'b00;
      released <= 2'b00;
      waiting <= 1'b0;
      waiting_buffer <= 1'b0;
    end else begin
      if (take) begin
        waiting <= 1'b1;
        waiting_buffer <= take_choice;
      end else if (codeword_accept) begin
        waiting <= 1'b0;
      end
      for (k = 0; k < 2; k = k + 1) begin
        if (codeword_accept & (waiting_buffer == k[0]))
          starting[k] <= 1'b1;
        else if (first_command)
          starting[k] <= 1'b0;

        if (first_command & starting[k]) begin
          busy[k] <= 1'b1;
        end else if (released[k] & ~full_seen[k]) begin
          busy[k] <= 1'b0;
          released[k] <= 1'b0;
        end else if (buffer_release & (release_buffer == k[0])) begin
          released[k] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clock) begin
    if (reset_n) begin
      assert (!codeword_accept | waiting);
      assert (!first_command | (starting != 2'b00));
      assert (!(codeword_accept & (starting != 2'b00)));
      assert (!buffer_release | busy[release_buffer]);
      assert (!read_enable | busy[read_buffer] | starting[read_buffer] | (waiting & (waiting_buffer == read_buffer)));
    end
  end

  // HEADER CAPTURE
  // The holding registers are read while full is seen high, before busy can rise.
  reg [3:0]  header_log2n_q;
  reg [9:0]  header_k_q;
  reg [4:0]  header_list_size_q;
  reg [1:0]  header_crc_type_q;
  reg        header_halve_q;
  reg [7:0]  header_tag_q;
  reg        header_crc_select_q;
  reg        header_send_failed_q;
  reg [3:0]  header_dropped_q;
  reg        header_interleave_q;
  reg        header_crc_ones_q;
  reg [15:0] header_rnti_q;

  always @(posedge clock) begin
    if (take) begin
      header_log2n_q <= hold_log2n[take_choice];
      header_k_q <= hold_k[take_choice];
      header_list_size_q <= hold_list_size[take_choice];
      header_crc_type_q <= hold_crc_type[take_choice];
      header_halve_q <= hold_halve[take_choice];
      header_tag_q <= hold_tag[take_choice];
      header_crc_select_q <= hold_crc_select[take_choice];
      header_send_failed_q <= hold_send_failed[take_choice];
      header_dropped_q <= hold_dropped[take_choice];
      header_interleave_q <= hold_interleave[take_choice];
      header_crc_ones_q <= hold_crc_ones[take_choice];
      header_rnti_q <= hold_rnti[take_choice];
    end
  end

  assign codeword_ready = waiting;
  assign header_buffer = waiting_buffer;
  assign header_log2n = header_log2n_q;
  assign header_k = header_k_q;
  assign header_list_size = header_list_size_q;
  assign header_crc_type = header_crc_type_q;
  assign header_halve = header_halve_q;
  assign header_tag = header_tag_q;
  assign header_crc_select = header_crc_select_q;
  assign header_send_failed = header_send_failed_q;
  assign header_dropped = header_dropped_q;
  assign header_interleave = header_interleave_q;
  assign header_crc_ones = header_crc_ones_q;
  assign header_rnti = header_rnti_q;

  // READ SELECT
  reg read_select;

  always @(posedge clock) begin
    if (read_enable)
      read_select <= read_buffer;
  end

  // CHANNEL BUFFERS
  wire [63:0] buffer_data [0:1];

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : g_channel_buffer
      wire write_here = write_enable & (target == g);
      wire read_here  = read_enable & (read_buffer == g);
      wire write_clock;
      wire read_clock;

      synchronizer u_full_sync (
        .clock    (clock),
        .data_in  (full[g]),
        .data_out (full_seen[g])
      );

      synchronizer u_busy_sync (
        .clock    (dmp_clock),
        .data_in  (busy[g]),
        .data_out (busy_seen[g])
      );

      clock_gate u_write_gate (
        .clock        (dmp_clock),
        .enable       (write_here),
        .reset_active (~dmp_reset_n),
        .scan_enable  (scan_enable),
        .gated_clock  (write_clock)
      );

      clock_gate u_read_gate (
        .clock        (clock),
        .enable       (read_here),
        .reset_active (~reset_n),
        .scan_enable  (scan_enable),
        .gated_clock  (read_clock)
      );

      regfile_128x64 u_buffer (
        .read_clock    (read_clock),
        .read_enable   (read_here),
        .read_address  (read_address),
        .read_data     (buffer_data[g]),
        .write_clock   (write_clock),
        .write_enable  (write_here),
        .write_address (word_count),
        .write_data    (write_data),
        .write_mask    (write_mask)
      );
    end
  endgenerate

  assign read_data = read_select ? buffer_data[1] : buffer_data[0];

endmodule
