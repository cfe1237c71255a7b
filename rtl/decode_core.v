// Decode core: schedule, LLR banks, pointer table, selection and the engine ports.
module decode_core #(
  parameter LIST_SIZE = 16
) (
  input                      clock,
  input                      reset_n,
  input                      scan_enable,

  // LLR ENGINE
  output                     eng_cmd_valid,
  output [1:0]               eng_cmd_op,
  output                     eng_cmd_src,
  output [3:0]               eng_cmd_stage,
  output [6:0]               eng_cmd_offset,
  output [48*LIST_SIZE-1:0]  eng_rd_data,
  input                      eng_res_valid,
  input  [24*LIST_SIZE-1:0]  eng_res_data,
  output                     eng_dec_valid,
  output [4*LIST_SIZE-1:0]   eng_dec_parent,
  output [LIST_SIZE-1:0]     eng_dec_bit,

  // CHANNEL INPUT
  input                      codeword_ready,
  input                      header_buffer,
  input  [3:0]               header_log2n,
  input  [9:0]               header_k,
  input  [4:0]               header_list_size,
  input  [1:0]               header_crc_type,
  input                      header_halve,
  input  [7:0]               header_tag,
  input                      header_crc_select,
  input                      header_send_failed,
  input  [3:0]               header_dropped,
  input                      header_interleave,
  input                      header_crc_ones,
  input  [15:0]              header_rnti,
  output                     codeword_accept,
  output                     first_command,
  output                     buffer_release,
  output                     release_buffer,
  output                     read_enable,
  output                     read_buffer,
  output [6:0]               read_address,
  input  [63:0]              read_data,

  // SURVIVOR RECORD
  input                      pair_available,
  input                      free_pair,
  output                     record_start,
  output [9:0]               record_k,
  output [4:0]               record_list_size,
  output [1:0]               record_crc_type,
  output                     record_halve,
  output [7:0]               record_tag,
  output                     record_crc_select,
  output                     record_send_failed,
  output [3:0]               record_dropped,
  output                     record_interleave,
  output                     record_crc_ones,
  output [15:0]              record_rnti,
  output reg                 step_write,
  output reg                 step_pair,
  output reg [4*LIST_SIZE-1:0] step_parent,
  output reg [LIST_SIZE-1:0] step_bit,
  output reg                 record_end,
  output reg                 end_pair,
  output reg [10*LIST_SIZE-1:0] end_metric
);

  localparam [1:0] KIND_INFORMATION = 2'd1;
  localparam [1:0] KIND_PARITY = 2'd2;

  genvar j;

  // CHANNEL WORD
  // The channel LLRs get their own net between the buffer read data and the crossbar,
  // where the halving of the later revision is inserted.
  wire [47:0] channel_llr = read_data[47:0];
  wire [15:0] read_flags = read_data[63:48];

  // SEQUENCER
  wire       form_reads_bank;
  wire [1:0] form_parent_slice;
  wire       issue_valid;
  wire [1:0] issue_op;
  wire       issue_src;
  wire [3:0] issue_stage;
  wire [6:0] issue_offset;
  wire       issue_reads_bank;
  wire       issue_reads_channel;
  wire [1:0] issue_parent_slice;
  wire [6:0] issue_read_word;
  wire       issue_writes_bank;
  wire [1:0] issue_write_slice;
  wire [6:0] issue_write_word;
  wire       issue_write_high;
  wire       issue_leaf;
  wire [1:0] issue_kind;
  wire       issue_last;
  wire       issue_first;
  wire       issue_codeword;
  wire       issue_late;

  sequencer u_sequencer (
    .clock               (clock),
    .reset_n             (reset_n),
    .codeword_ready      (codeword_ready),
    .header_buffer       (header_buffer),
    .header_log2n        (header_log2n),
    .pair_available      (pair_available),
    .codeword_accept     (codeword_accept),
    .buffer_release      (buffer_release),
    .release_buffer      (release_buffer),
    .read_enable         (read_enable),
    .read_buffer         (read_buffer),
    .read_address        (read_address),
    .read_flags          (read_flags),
    .form_reads_bank     (form_reads_bank),
    .form_parent_slice   (form_parent_slice),
    .issue_valid         (issue_valid),
    .issue_op            (issue_op),
    .issue_src           (issue_src),
    .issue_stage         (issue_stage),
    .issue_offset        (issue_offset),
    .issue_reads_bank    (issue_reads_bank),
    .issue_reads_channel (issue_reads_channel),
    .issue_parent_slice  (issue_parent_slice),
    .issue_read_word     (issue_read_word),
    .issue_writes_bank   (issue_writes_bank),
    .issue_write_slice   (issue_write_slice),
    .issue_write_word    (issue_write_word),
    .issue_write_high    (issue_write_high),
    .issue_leaf          (issue_leaf),
    .issue_kind          (issue_kind),
    .issue_last          (issue_last),
    .issue_first         (issue_first),
    .issue_codeword      (issue_codeword),
    .issue_late          (issue_late)
  );

  // CODEWORD CONTEXT
  reg [4:0] list_size;
  reg       accepted_codeword;
  reg [1:0] pair_of_codeword;

  always @(posedge clock) begin
    if (!reset_n)
      accepted_codeword <= 1'b0;
    else if (codeword_accept)
      accepted_codeword <= ~accepted_codeword;
  end

  always @(posedge clock) begin
    if (codeword_accept) begin
      list_size <= header_list_size;
      pair_of_codeword[~accepted_codeword] <= free_pair;
    end
  end

  assign record_start = codeword_accept;
  assign record_k = header_k;
  assign record_list_size = header_list_size;
  assign record_crc_type = header_crc_type;
  assign record_halve = header_halve;
  assign record_tag = header_tag;
  assign record_crc_select = header_crc_select;
  assign record_send_failed = header_send_failed;
  assign record_dropped = header_dropped;
  assign record_interleave = header_interleave;
  assign record_crc_ones = header_crc_ones;
  assign record_rnti = header_rnti;

  // COMMAND PIPELINE
  // Stages by port cycle c: send c-1, port c, engine c+1 and c+2, result c+3, rank c+4, decide c+5.
  reg       send_valid;
  reg [1:0] send_op;
  reg       send_src;
  reg [3:0] send_stage;
  reg [6:0] send_offset;
  reg       send_writes_bank;
  reg [1:0] send_write_slice;
  reg [6:0] send_write_word;
  reg       send_write_high;
  reg       send_leaf;
  reg [1:0] send_kind;
  reg       send_last;
  reg       send_first;
  reg       send_codeword;
  reg       send_late;

  always @(posedge clock) begin
    if (!reset_n) begin
      send_valid <= 1'b0;
      send_writes_bank <= 1'b0;
      send_leaf <= 1'b0;
      send_first <= 1'b0;
    end else begin
      send_valid <= issue_valid;
      send_writes_bank <= issue_writes_bank;
      send_leaf <= issue_leaf;
      send_first <= issue_first;
    end
  end

  always @(posedge clock) begin
    send_op <= issue_op;
    send_src <= issue_src;
    send_stage <= issue_stage;
    send_offset <= issue_offset;
    send_write_slice <= issue_write_slice;
    send_write_word <= issue_write_word;
    send_write_high <= issue_write_high;
    send_kind <= issue_kind;
    send_last <= issue_last;
    send_codeword <= issue_codeword;
    send_late <= issue_late;
  end

  // the first command of a codeword enters the engine port register at this edge
  assign first_command = send_first;

  reg       port_valid;
  reg       port_writes_bank;
  reg [1:0] port_write_slice;
  reg [6:0] port_write_word;
  reg       port_write_high;
  reg       port_leaf;
  reg [1:0] port_kind;
  reg       port_last;
  reg       port_first;
  reg       port_codeword;
  reg       port_late;

  always @(posedge clock) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_writes_bank <= 1'b0;
      port_leaf <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= send_valid;
      port_writes_bank <= send_writes_bank;
      port_leaf <= send_leaf;
      port_first <= send_first;
    end
  end

  always @(posedge clock) begin
    port_write_slice <= send_write_slice;
    port_write_word <= send_write_word;
    port_write_high <= send_write_high;
    port_kind <= send_kind;
    port_last <= send_last;
    port_codeword <= send_codeword;
    port_late <= send_late;
  end

  reg                 engine1_valid;
  reg                 engine1_writes_bank;
  reg [1:0]           engine1_write_slice;
  reg [6:0]           engine1_write_word;
  reg                 engine1_write_high;
  reg                 engine1_leaf;
  reg [1:0]           engine1_kind;
  reg                 engine1_last;
  reg                 engine1_first;
  reg                 engine1_codeword;
  reg [LIST_SIZE-1:0] engine1_parity;
  reg                 engine2_valid;
  reg                 engine2_writes_bank;
  reg [1:0]           engine2_write_slice;
  reg [6:0]           engine2_write_word;
  reg                 engine2_write_high;
  reg                 engine2_leaf;
  reg [1:0]           engine2_kind;
  reg                 engine2_last;
  reg                 engine2_first;
  reg                 engine2_codeword;
  reg [LIST_SIZE-1:0] engine2_parity;

  wire [LIST_SIZE-1:0] parity_bit;
  wire [LIST_SIZE-1:0] active;

  always @(posedge clock) begin
    if (!reset_n) begin
      engine1_valid <= 1'b0;
      engine1_writes_bank <= 1'b0;
      engine1_leaf <= 1'b0;
      engine1_first <= 1'b0;
      engine2_valid <= 1'b0;
      engine2_writes_bank <= 1'b0;
      engine2_leaf <= 1'b0;
      engine2_first <= 1'b0;
    end else begin
      engine1_valid <= port_valid;
      engine1_writes_bank <= port_writes_bank;
      engine1_leaf <= port_leaf;
      engine1_first <= port_first;
      engine2_valid <= engine1_valid;
      engine2_writes_bank <= engine1_writes_bank;
      engine2_leaf <= engine1_leaf;
      engine2_first <= engine1_first;
    end
  end

  always @(posedge clock) begin
    engine1_write_slice <= port_write_slice;
    engine1_write_word <= port_write_word;
    engine1_write_high <= port_write_high;
    engine1_kind <= port_kind;
    engine1_last <= port_last;
    engine1_codeword <= port_codeword;
    engine1_parity <= parity_bit & active;
    engine2_write_slice <= engine1_write_slice;
    engine2_write_word <= engine1_write_word;
    engine2_write_high <= engine1_write_high;
    engine2_kind <= engine1_kind;
    engine2_last <= engine1_last;
    engine2_codeword <= engine1_codeword;
    engine2_parity <= engine1_parity;
  end

  reg                 result_expected;
  reg                 result_writes_bank;
  reg [1:0]           result_write_slice;
  reg                 result_leaf;
  reg [1:0]           result_kind;
  reg                 result_last;
  reg                 result_first;
  reg                 result_codeword;
  reg [LIST_SIZE-1:0] result_parity;
  reg                 rank_information;
  reg                 rank_last;
  reg                 decide_information;
  reg                 decide_last;

  always @(posedge clock) begin
    if (!reset_n) begin
      result_expected <= 1'b0;
      result_writes_bank <= 1'b0;
      result_leaf <= 1'b0;
      result_first <= 1'b0;
      rank_information <= 1'b0;
      decide_information <= 1'b0;
    end else begin
      result_expected <= engine2_valid;
      result_writes_bank <= engine2_writes_bank;
      result_leaf <= engine2_leaf;
      result_first <= engine2_first;
      rank_information <= result_leaf & (result_kind == KIND_INFORMATION);
      decide_information <= rank_information;
    end
  end

  always @(posedge clock) begin
    result_write_slice <= engine2_write_slice;
    result_kind <= engine2_kind;
    result_last <= engine2_last;
    result_codeword <= engine2_codeword;
    result_parity <= engine2_parity;
    rank_last <= result_last;
    decide_last <= rank_last;
  end

  // ENGINE PORTS
  wire                     decision_load;
  wire [4*LIST_SIZE-1:0]   decision_parent;
  wire [LIST_SIZE-1:0]     decision_bit;
  wire                     decision_waiting;
  wire                     result_valid;
  wire [24*LIST_SIZE-1:0]  result_data;

  engine_ports #(
    .LIST_SIZE (LIST_SIZE)
  ) u_engine_ports (
    .clock            (clock),
    .reset_n          (reset_n),
    .send_valid       (send_valid),
    .send_op          (send_op),
    .send_src         (send_src),
    .send_stage       (send_stage),
    .send_offset      (send_offset),
    .eng_cmd_valid    (eng_cmd_valid),
    .eng_cmd_op       (eng_cmd_op),
    .eng_cmd_src      (eng_cmd_src),
    .eng_cmd_stage    (eng_cmd_stage),
    .eng_cmd_offset   (eng_cmd_offset),
    .decision_load    (decision_load),
    .decision_parent  (decision_parent),
    .decision_bit     (decision_bit),
    .eng_dec_valid    (eng_dec_valid),
    .eng_dec_parent   (eng_dec_parent),
    .eng_dec_bit      (eng_dec_bit),
    .decision_waiting (decision_waiting),
    .eng_res_valid    (eng_res_valid),
    .eng_res_data     (eng_res_data),
    .result_valid     (result_valid),
    .result_data      (result_data)
  );

  // SELECTION UNIT
  wire [6*LIST_SIZE-1:0]  leaf_llr;
  wire                    select_valid;
  wire                    select_codeword;
  wire [4*LIST_SIZE-1:0]  select_parent;
  wire [LIST_SIZE*LIST_SIZE-1:0] select_source;
  wire [LIST_SIZE-1:0]    select_bit;
  wire [4:0]              select_count;
  // The slot mask is kept at port timing in the pointer table, ahead of this count.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [4:0]              active_count;
  /* verilator lint_on UNUSEDSIGNAL */
  wire                    final_valid;
  wire                    final_codeword;
  wire [10*LIST_SIZE-1:0] final_metric;

  generate
    for (j = 0; j < LIST_SIZE; j = j + 1) begin : g_leaf_llr
      assign leaf_llr[6*j +: 6] = result_data[24*j +: 6];
    end
  endgenerate

  selection_unit #(
    .LIST_SIZE (LIST_SIZE)
  ) u_selection_unit (
    .clock           (clock),
    .reset_n         (reset_n),
    .leaf_valid      (result_leaf & result_valid),
    .leaf_kind       (result_kind),
    .leaf_codeword   (result_codeword),
    .leaf_last       (result_last),
    .leaf_llr        (leaf_llr),
    .leaf_parity_bit (result_parity),
    .start_valid     (result_first),
    .start_codeword  (result_codeword),
    .start_list_size (list_size),
    .select_valid    (select_valid),
    .select_codeword (select_codeword),
    .select_parent   (select_parent),
    .select_source   (select_source),
    .select_bit      (select_bit),
    .select_count    (select_count),
    .active_count    (active_count),
    .final_valid     (final_valid),
    .final_codeword  (final_codeword),
    .final_metric    (final_metric)
  );

  // LIVE CODEWORD
  reg live_codeword;

  always @(posedge clock) begin
    if (!reset_n)
      live_codeword <= 1'b0;
    else if (port_first)
      live_codeword <= port_codeword;
  end

  // Only a selection of the live codeword that is not its last leaf writes the live state.
  wire schedule_select = select_valid & decide_information & ~decide_last;
  wire live_select = schedule_select & (select_codeword == live_codeword);

  // Slots at or beyond the new list size continue their own path with bit 0.
  wire [4*LIST_SIZE-1:0] kept_parent;
  wire [LIST_SIZE-1:0]   kept_bit;
  wire [4*LIST_SIZE-1:0] own_parent;

  generate
    for (j = 0; j < LIST_SIZE; j = j + 1) begin : g_kept
      localparam [4:0] SLOT = j;

      wire kept = SLOT < select_count;

      assign own_parent[4*j +: 4] = SLOT[3:0];
      assign kept_parent[4*j +: 4] = kept ? select_parent[4*j +: 4] : SLOT[3:0];
      assign kept_bit[j] = kept & select_bit[j];
    end
  endgenerate

  // DECISIONS
  wire parity_decision = port_leaf & (port_kind == KIND_PARITY) & ~port_last;

  assign decision_load = live_select | parity_decision;
  assign decision_parent = live_select ? kept_parent : own_parent;
  assign decision_bit = live_select ? kept_bit : (parity_bit & active);

  // POINTER TABLE
  wire [4*LIST_SIZE-1:0] read_bank;
  wire [4*LIST_SIZE-1:0] slice_used;
  wire [LIST_SIZE-1:0]   write_banks;

  pointer_table #(
    .LIST_SIZE (LIST_SIZE)
  ) u_pointer_table (
    .clock              (clock),
    .reset_n            (reset_n),
    .restart            (port_first),
    .own_write          (port_writes_bank),
    .own_slice          (port_write_slice),
    .select_write       (live_select),
    .select_source      (select_source),
    .select_count       (select_count),
    .issue_parent_slice (issue_parent_slice),
    .read_bank          (read_bank),
    .slice_used         (slice_used),
    .active             (active),
    .write_check        (result_writes_bank),
    .write_slice        (result_write_slice),
    .write_banks        (write_banks)
  );

  // PARITY REGISTERS
  parity_registers #(
    .LIST_SIZE (LIST_SIZE)
  ) u_parity_registers (
    .clock         (clock),
    .reset_n       (reset_n),
    .restart       (port_first),
    .leaf_step     (port_leaf),
    .select_write  (live_select),
    .select_parent (kept_parent),
    .select_bit    (kept_bit),
    .parity_bit    (parity_bit)
  );

  // LLR BANKS
  wire [48*LIST_SIZE-1:0] bank_data;

  bank_interface #(
    .LIST_SIZE (LIST_SIZE)
  ) u_bank_interface (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_enable       (scan_enable),
    .form_reads_bank   (form_reads_bank),
    .form_parent_slice (form_parent_slice),
    .slice_used        (slice_used),
    .read_word         (issue_read_word),
    .bank_data         (bank_data),
    .write_next        (engine2_writes_bank),
    .write_word_next   (engine2_write_word),
    .write_high_next   (engine2_write_high),
    .active            (active),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .write_banks       (write_banks)
  );

  // POINTER CROSSBAR
  pointer_crossbar #(
    .LIST_SIZE (LIST_SIZE)
  ) u_pointer_crossbar (
    .clock               (clock),
    .reset_n             (reset_n),
    .issue_reads_bank    (issue_reads_bank),
    .issue_reads_channel (issue_reads_channel),
    .read_bank           (read_bank),
    .bank_data           (bank_data),
    .channel_llr         (channel_llr),
    .port_data           (eng_rd_data)
  );

  // SURVIVOR STEPS AND END
  always @(posedge clock) begin
    if (!reset_n) begin
      step_write <= 1'b0;
      record_end <= 1'b0;
    end else begin
      step_write <= select_valid & decide_information;
      record_end <= final_valid;
    end
  end

  always @(posedge clock) begin
    step_pair <= pair_of_codeword[select_codeword];
    step_parent <= kept_parent;
    step_bit <= kept_bit;
    end_pair <= pair_of_codeword[final_codeword];
    end_metric <= final_metric;
  end

  // CHECKS
  // An information leaf's decision is on the port four cycles after its LLRs, or five
  // when its next command waits for the new pointer rows.
  reg [6:0] information_track;
  reg [6:0] late_track;

  always @(posedge clock) begin
    if (!reset_n) begin
      information_track <= 7'd0;
      late_track <= 7'd0;
    end else begin
      information_track <= {information_track[5:0], port_leaf & (port_kind == KIND_INFORMATION) & ~port_last};
      late_track <= {late_track[5:0], port_late};
    end
  end

  always @(posedge clock) begin
    if (reset_n) begin
      if (information_track[5] & ~late_track[5])
        assert (eng_dec_valid & eng_cmd_valid);
      if (information_track[5] & late_track[5])
        assert (~eng_cmd_valid);
      if (information_track[6] & late_track[6])
        assert (eng_dec_valid & eng_cmd_valid);
      if (schedule_select)
        assert (select_codeword == live_codeword);
      if (select_valid & (select_codeword != live_codeword))
        assert (~live_select);
      assert (select_valid == decide_information);
      assert (!(decision_load & decision_waiting));
      assert (!(live_select & parity_decision));
      if (result_expected)
        assert (result_valid);
      if (codeword_accept)
        assert (pair_available);
      if (issue_first)
        assert (issue_codeword == accepted_codeword);
      if (port_first)
        assert (~decision_waiting);
    end
  end

endmodule
