// SC schedule walk, leaf-flag prefetch and channel-buffer reads of the decode core.
module sequencer (
  input            clock,
  input            reset_n,

  // CODEWORD HAND-OVER
  input            codeword_ready,
  input            header_buffer,
  input  [3:0]     header_log2n,
  input            pair_available,
  output           codeword_accept,
  output reg       buffer_release,
  output reg       release_buffer,

  // CHANNEL BUFFER READ PORT
  output reg       read_enable,
  output reg       read_buffer,
  output reg [6:0] read_address,
  input  [15:0]    read_flags,

  // FORMED COMMAND, for the bank read enables
  output           form_reads_bank,
  output [1:0]     form_parent_slice,

  // ISSUED COMMAND (cycle c-2)
  output reg       issue_valid,
  output reg [1:0] issue_op,
  output reg       issue_src,
  output reg [3:0] issue_stage,
  output reg [6:0] issue_offset,
  output reg       issue_reads_bank,
  output reg       issue_reads_channel,
  output reg [1:0] issue_parent_slice,
  output reg [6:0] issue_read_word,     // bank read address
  output reg       issue_writes_bank,
  output reg [1:0] issue_write_slice,
  output reg [6:0] issue_write_word,
  output reg       issue_write_high,
  output reg       issue_leaf,
  output reg [1:0] issue_kind,          // 0 frozen, 1 information, 2 parity check
  output reg       issue_last,
  output reg       issue_first,
  output reg       issue_codeword,
  output reg       issue_late           // information leaf whose next command waits one more cycle
);

  localparam [1:0] KIND_FROZEN = 2'd0;
  localparam [1:0] KIND_INFORMATION = 2'd1;
  localparam [1:0] KIND_PARITY = 2'd2;

  // SCHEDULE STATE
  reg       running;         // commands of the current codeword are still to come
  reg [2:0] wait_count;
  reg [3:0] channel_stage;   // stage whose parent is the channel
  reg [6:0] channel_last;    // last offset at that stage
  reg [9:0] last_leaf;
  reg [9:0] middle_leaf;
  reg [3:0] stage;           // of the last formed command
  reg [6:0] offset;
  reg       g_op;
  reg [9:0] leaf;
  reg       codeword_bit;

  // FLAG PREFETCH STATE
  reg        fetch_open;     // a buffer has flag words left to request
  reg        fetch_buffer;
  reg [6:0]  fetch_word;
  reg [6:0]  fetch_last;
  reg        ahead_open;     // the open fetch belongs to the codeword that waits to start
  reg        flag_read_sent;
  reg        flag_data_valid;
  reg [1:0]  flag_count;
  reg [15:0] flag_head;
  reg [15:0] flag_tail;

  // BUFFER STATE
  reg        buffer_held;
  reg        current_buffer;
  reg        flags_done;
  reg        llrs_done;
  reg        release_pending;

  // START
  wire start_now = reset_n & ~running & codeword_ready & pair_available;

  assign codeword_accept = start_now;

  // NEXT COMMAND OF THE WALK
  reg [6:0] offset_last;

  always @(*) begin
    case (stage)
      4'd9:    offset_last = 7'd127;
      4'd8:    offset_last = 7'd63;
      4'd7:    offset_last = 7'd31;
      4'd6:    offset_last = 7'd15;
      4'd5:    offset_last = 7'd7;
      4'd4:    offset_last = 7'd3;
      4'd3:    offset_last = 7'd1;
      default: offset_last = 7'd0;
    endcase
  end

  wire [9:0] next_leaf = leaf + 10'd1;
  wire       node_done = offset == offset_last;
  wire       at_leaf = stage == 4'd0;

  // The right child after leaf i sits at the stage of the trailing ones of i.
  reg [3:0] right_stage;

  always @(*) begin
    casez (leaf)
      10'b?????????0: right_stage = 4'd0;
      10'b????????01: right_stage = 4'd1;
      10'b???????011: right_stage = 4'd2;
      10'b??????0111: right_stage = 4'd3;
      10'b?????01111: right_stage = 4'd4;
      10'b????011111: right_stage = 4'd5;
      10'b???0111111: right_stage = 4'd6;
      10'b??01111111: right_stage = 4'd7;
      10'b?011111111: right_stage = 4'd8;
      default:        right_stage = 4'd9;
    endcase
  end

  wire       walk_now = running & (wait_count == 3'd0);
  wire       form_valid = start_now | walk_now;

  wire [3:0] walk_stage = ~node_done ? stage : (at_leaf ? right_stage : stage - 4'd1);
  wire [6:0] walk_offset = node_done ? 7'd0 : offset + 7'd1;
  wire       walk_g = node_done ? at_leaf : g_op;
  wire [9:0] walk_leaf = (node_done & at_leaf) ? next_leaf : leaf;

  wire [3:0] header_channel_stage = header_log2n - 4'd1;
  wire [9:0] header_last_leaf = ~(10'h3FF << header_log2n);
  wire [6:0] header_last_word = ~(7'h7F << (header_log2n - 4'd3));
  wire [3:0] form_channel_stage = start_now ? header_channel_stage : channel_stage;
  wire [3:0] form_stage = start_now ? header_channel_stage : walk_stage;
  wire [6:0] form_offset = start_now ? 7'd0 : walk_offset;
  wire       form_g = start_now ? 1'b0 : walk_g;
  wire [9:0] form_leaf = start_now ? 10'd0 : walk_leaf;
  wire       form_codeword = start_now ? ~codeword_bit : codeword_bit;

  // PARENT AND OWN LOCATION
  wire [3:0] form_parent = form_stage + 4'd1;
  wire       form_below_channel = form_stage != form_channel_stage;
  wire       form_reads_channel = form_valid & ~form_below_channel;
  wire       form_writes_bank = form_valid & (form_stage >= 4'd6);

  assign form_reads_bank = form_valid & (form_stage >= 4'd5) & form_below_channel;
  assign form_parent_slice = {form_parent[3], form_parent[0]};

  reg [6:0] form_read_word;

  always @(*) begin
    case (form_parent)
      4'd9:    form_read_word = {1'b0, form_offset[5:0]};
      4'd8:    form_read_word = {2'b10, form_offset[4:0]};
      4'd7:    form_read_word = {3'b110, form_offset[3:0]};
      default: form_read_word = {4'b1110, form_offset[2:0]};
    endcase
  end

  reg [6:0] form_write_word;
  reg       form_write_high;

  always @(*) begin
    case (form_stage)
      4'd9: begin
        form_write_word = {1'b0, form_offset[5:0]};
        form_write_high = form_offset[6];
      end
      4'd8: begin
        form_write_word = {2'b10, form_offset[4:0]};
        form_write_high = form_offset[5];
      end
      4'd7: begin
        form_write_word = {3'b110, form_offset[3:0]};
        form_write_high = form_offset[4];
      end
      default: begin
        form_write_word = {4'b1110, form_offset[2:0]};
        form_write_high = form_offset[3];
      end
    endcase
  end

  // LEAF KIND
  wire       form_is_leaf = form_valid & (form_stage == 4'd0);
  wire [2:0] flag_index = form_leaf[2:0];
  wire       flag_frozen = flag_head[{1'b0, flag_index}];
  wire       flag_parity = flag_head[{1'b1, flag_index}];
  wire [1:0] form_kind = flag_frozen ? KIND_FROZEN : (flag_parity ? KIND_PARITY : KIND_INFORMATION);
  wire       form_last = form_leaf == last_leaf;
  wire       form_information = form_is_leaf & (form_kind == KIND_INFORMATION);

  // A bank-reading g after leaf 32k-1 needs crossbar selects from the new pointer rows.
  wire       form_late = (form_leaf[4:0] == 5'd31) & (form_leaf != middle_leaf) & ~form_last;

  // SCHEDULE REGISTERS
  always @(posedge clock) begin
    if (!reset_n) begin
      running <= 1'b0;
      wait_count <= 3'd0;
      codeword_bit <= 1'b0;
      channel_stage <= 4'd4;
      channel_last <= 7'd3;
      last_leaf <= 10'd31;
      middle_leaf <= 10'd15;
      stage <= 4'd0;
      offset <= 7'd0;
      g_op <= 1'b0;
      leaf <= 10'd0;
    end else begin
      if (start_now) begin
        codeword_bit <= ~codeword_bit;
        channel_stage <= header_channel_stage;
        channel_last <= header_last_word;
        last_leaf <= header_last_leaf;
        middle_leaf <= {1'b0, header_last_leaf[9:1]};
      end

      if (form_valid) begin
        stage <= form_stage;
        offset <= form_offset;
        g_op <= form_g;
        leaf <= form_leaf;
      end

      if (form_is_leaf & form_last)
        running <= 1'b0;
      else if (start_now)
        running <= 1'b1;

      if (form_information & ~form_last)
        wait_count <= form_late ? 3'd6 : 3'd5;
      else if (wait_count != 3'd0)
        wait_count <= wait_count - 3'd1;
    end
  end

  // ISSUE REGISTERS
  always @(posedge clock) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_reads_bank <= 1'b0;
      issue_reads_channel <= 1'b0;
      issue_writes_bank <= 1'b0;
      issue_leaf <= 1'b0;
      issue_first <= 1'b0;
    end else begin
      issue_valid <= form_valid;
      issue_reads_bank <= form_reads_bank;
      issue_reads_channel <= form_reads_channel;
      issue_writes_bank <= form_writes_bank;
      issue_leaf <= form_is_leaf;
      issue_first <= start_now;
    end
  end

  always @(posedge clock) begin
    issue_op <= {form_is_leaf & (form_kind == KIND_FROZEN), form_g};
    issue_src <= ~(form_reads_channel | form_reads_bank);
    issue_stage <= form_stage;
    issue_offset <= form_offset;
    issue_parent_slice <= form_parent_slice;
    issue_read_word <= form_read_word;
    issue_write_slice <= {form_stage[3], form_stage[0]};
    issue_write_word <= form_write_word;
    issue_write_high <= form_write_high;
    issue_kind <= form_kind;
    issue_last <= form_last;
    issue_codeword <= form_codeword;
    issue_late <= form_late;
  end

  // FLAG PREFETCH
  // Flags are read in cycles without a channel LLR read. A fetch for the waiting codeword opens
  // as soon as the current one has requested its last flag word, so that its first leaves never wait.
  wire       same_buffer_held = buffer_held & (header_buffer == current_buffer);
  wire       open_ahead = reset_n & ~fetch_open & ~ahead_open & codeword_ready & ~same_buffer_held & ~start_now;
  wire       open_at_start = start_now & ~ahead_open;
  wire [1:0] flag_in_flight = {1'b0, flag_read_sent} + {1'b0, flag_data_valid};
  wire [1:0] flag_room = flag_count + flag_in_flight;
  wire       flag_read = fetch_open & ~form_reads_channel & (flag_room < 2'd2);
  wire       flag_pop = form_is_leaf & (flag_index == 3'd7);

  always @(posedge clock) begin
    if (!reset_n) begin
      fetch_open <= 1'b0;
      ahead_open <= 1'b0;
      flag_read_sent <= 1'b0;
      flag_data_valid <= 1'b0;
      flag_count <= 2'd0;
    end else begin
      flag_read_sent <= flag_read;
      flag_data_valid <= flag_read_sent;

      if (open_ahead | open_at_start)
        fetch_open <= 1'b1;
      else if (flag_read & (fetch_word == fetch_last))
        fetch_open <= 1'b0;

      if (open_ahead)
        ahead_open <= 1'b1;
      else if (start_now)
        ahead_open <= 1'b0;

      case ({flag_data_valid, flag_pop})
        2'b10:   flag_count <= flag_count + 2'd1;
        2'b01:   flag_count <= flag_count - 2'd1;
        default: flag_count <= flag_count;
      endcase
    end
  end

  always @(posedge clock) begin
    if (open_ahead | open_at_start) begin
      fetch_buffer <= header_buffer;
      fetch_word <= 7'd0;
      fetch_last <= header_last_word;
    end else if (flag_read) begin
      fetch_word <= fetch_word + 7'd1;
    end
  end

  // two-word flag buffer
  always @(posedge clock) begin
    if (flag_pop) begin
      if (flag_count == 2'd2)
        flag_head <= flag_tail;
      else
        flag_head <= read_flags;
    end else if (flag_data_valid & (flag_count == 2'd0)) begin
      flag_head <= read_flags;
    end

    if (flag_data_valid & ~flag_pop & (flag_count == 2'd1))
      flag_tail <= read_flags;
  end

  // CHANNEL READ PORT
  wire       form_last_llr_read = form_reads_channel & form_g & (form_offset == channel_last);

  always @(posedge clock) begin
    if (!reset_n)
      read_enable <= 1'b0;
    else
      read_enable <= form_reads_channel | flag_read;
  end

  always @(posedge clock) begin
    read_buffer <= form_reads_channel ? (start_now ? header_buffer : current_buffer) : fetch_buffer;
    read_address <= form_reads_channel ? form_offset : fetch_word;
  end

  // BUFFER RELEASE
  // The release waits two cycles after the last read request, so that the macro has returned the word.
  wire release_now = buffer_held & flags_done & llrs_done;
  wire current_flags_closing = flag_read & (fetch_word == fetch_last) & ~ahead_open;

  always @(posedge clock) begin
    if (!reset_n) begin
      buffer_held <= 1'b0;
      flags_done <= 1'b0;
      llrs_done <= 1'b0;
      release_pending <= 1'b0;
      buffer_release <= 1'b0;
    end else begin
      if (start_now)
        buffer_held <= 1'b1;
      else if (release_now)
        buffer_held <= 1'b0;

      if (start_now)
        flags_done <= 1'b0;
      else if (current_flags_closing)
        flags_done <= 1'b1;

      if (start_now)
        llrs_done <= 1'b0;
      else if (form_last_llr_read)
        llrs_done <= 1'b1;

      release_pending <= release_now;
      buffer_release <= release_pending;
    end
  end

  always @(posedge clock) begin
    if (start_now)
      current_buffer <= header_buffer;
    if (release_pending)
      release_buffer <= current_buffer;
  end

  // CHECKS
  always @(posedge clock) begin
    if (reset_n) begin
      if (form_is_leaf)
        assert (flag_count != 2'd0);
      if (start_now)
        assert (~buffer_held & ~release_pending);
      if (start_now & ahead_open)
        assert (fetch_buffer == header_buffer);
      assert (!(flag_data_valid & ~flag_pop & (flag_count == 2'd2)));
    end
  end

endmodule
