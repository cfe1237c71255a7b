// Path-selection and list-management block of the CRC-aided list SC polar decoder.
module bratsk_psu #(
  parameter LIST_SIZE = 13
) (
  input                      clk,
  input                      rst_n,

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

  // DEMAPPER STREAM
  input                      dmp_clk,
  input                      dmp_rst_n,
  input  [47:0]              dmp_tdata,
  input                      dmp_tvalid,
  output                     dmp_tready,
  input                      dmp_tlast,

  // DECODED BITS
  output [31:0]              dec_tdata,
  output                     dec_tvalid,
  input                      dec_tready,
  output                     dec_tlast,

  // TEST
  input                      scan_en,
  input                      test_mode,
  input  [7:0]               scan_in,
  output [7:0]               scan_out
);

  // RESETS
  wire core_reset_n;
  wire dmp_reset_n;
  wire core_reset_in_dmp_n;

  reset_synchronizer u_core_reset (
    .clock       (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer u_dmp_reset (
    .clock       (dmp_clk),
    .reset_n_in  (dmp_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (dmp_reset_n)
  );

  // full flags clear only while both domains are in reset
  reset_synchronizer u_core_reset_in_dmp (
    .clock       (dmp_clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_in_dmp_n)
  );

  // CHANNEL INPUT
  wire        codeword_ready;
  wire        header_buffer;
  wire [3:0]  header_log2n;
  wire [9:0]  header_k;
  wire [4:0]  header_list_size;
  wire [1:0]  header_crc_type;
  wire        header_halve;
  wire [7:0]  header_tag;
  wire        header_crc_select;
  wire        header_send_failed;
  wire [3:0]  header_dropped;
  wire        header_interleave;
  wire        header_crc_ones;
  wire [15:0] header_rnti;
  wire        codeword_accept;
  wire        first_command;
  wire        buffer_release;
  wire        release_buffer;
  wire        read_enable;
  wire        read_buffer;
  wire [6:0]  read_address;
  wire [63:0] read_data;

  channel_input #(
    .LIST_SIZE (LIST_SIZE)
  ) u_channel_input (
    .dmp_clock           (dmp_clk),
    .dmp_reset_n         (dmp_reset_n),
    .core_reset_in_dmp_n (core_reset_in_dmp_n),
    .dmp_tdata           (dmp_tdata),
    .dmp_tvalid          (dmp_tvalid),
    .dmp_tlast           (dmp_tlast),
    .dmp_tready          (dmp_tready),
    .clock               (clk),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_en),
    .codeword_ready      (codeword_ready),
    .header_buffer       (header_buffer),
    .header_log2n        (header_log2n),
    .header_k            (header_k),
    .header_list_size    (header_list_size),
    .header_crc_type     (header_crc_type),
    .header_halve        (header_halve),
    .header_tag          (header_tag),
    .header_crc_select   (header_crc_select),
    .header_send_failed  (header_send_failed),
    .header_dropped      (header_dropped),
    .header_interleave   (header_interleave),
    .header_crc_ones     (header_crc_ones),
    .header_rnti         (header_rnti),
    .codeword_accept     (codeword_accept),
    .first_command       (first_command),
    .buffer_release      (buffer_release),
    .release_buffer      (release_buffer),
    .read_enable         (read_enable),
    .read_buffer         (read_buffer),
    .read_address        (read_address),
    .read_data           (read_data)
  );

  // DECODE CORE
  wire                      pair_available;
  wire                      free_pair;
  wire                      record_start;
  wire [9:0]                record_k;
  wire [4:0]                record_list_size;
  wire [1:0]                record_crc_type;
  wire                      record_halve;
  wire [7:0]                record_tag;
  wire                      record_crc_select;
  wire                      record_send_failed;
  wire [3:0]                record_dropped;
  wire                      record_interleave;
  wire                      record_crc_ones;
  wire [15:0]               record_rnti;
  wire                      step_write;
  wire                      step_pair;
  wire [4*LIST_SIZE-1:0]    step_parent;
  wire [LIST_SIZE-1:0]      step_bit;
  wire                      record_end;
  wire                      end_pair;
  wire [10*LIST_SIZE-1:0]   end_metric;

  decode_core #(
    .LIST_SIZE (LIST_SIZE)
  ) u_decode_core (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .eng_cmd_valid      (eng_cmd_valid),
    .eng_cmd_op         (eng_cmd_op),
    .eng_cmd_src        (eng_cmd_src),
    .eng_cmd_stage      (eng_cmd_stage),
    .eng_cmd_offset     (eng_cmd_offset),
    .eng_rd_data        (eng_rd_data),
    .eng_res_valid      (eng_res_valid),
    .eng_res_data       (eng_res_data),
    .eng_dec_valid      (eng_dec_valid),
    .eng_dec_parent     (eng_dec_parent),
    .eng_dec_bit        (eng_dec_bit),
    .codeword_ready     (codeword_ready),
    .header_buffer      (header_buffer),
    .header_log2n       (header_log2n),
    .header_k           (header_k),
    .header_list_size   (header_list_size),
    .header_crc_type    (header_crc_type),
    .header_halve       (header_halve),
    .header_tag         (header_tag),
    .header_crc_select  (header_crc_select),
    .header_send_failed (header_send_failed),
    .header_dropped     (header_dropped),
    .header_interleave  (header_interleave),
    .header_crc_ones    (header_crc_ones),
    .header_rnti        (header_rnti),
    .codeword_accept    (codeword_accept),
    .first_command      (first_command),
    .buffer_release     (buffer_release),
    .release_buffer     (release_buffer),
    .read_enable        (read_enable),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .read_data          (read_data),
    .pair_available     (pair_available),
    .free_pair          (free_pair),
    .record_start       (record_start),
    .record_k           (record_k),
    .record_list_size   (record_list_size),
    .record_crc_type    (record_crc_type),
    .record_halve       (record_halve),
    .record_tag         (record_tag),
    .record_crc_select  (record_crc_select),
    .record_send_failed (record_send_failed),
    .record_dropped     (record_dropped),
    .record_interleave  (record_interleave),
    .record_crc_ones    (record_crc_ones),
    .record_rnti        (record_rnti),
    .step_write         (step_write),
    .step_pair          (step_pair),
    .step_parent        (step_parent),
    .step_bit           (step_bit),
    .record_end         (record_end),
    .end_pair           (end_pair),
    .end_metric         (end_metric)
  );

  // SURVIVOR RECORD AND OUTPUT
  survivor_record #(
    .LIST_SIZE (LIST_SIZE)
  ) u_survivor_record (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .pair_available     (pair_available),
    .free_pair          (free_pair),
    .record_start       (record_start),
    .record_k           (record_k),
    .record_list_size   (record_list_size),
    .record_crc_type    (record_crc_type),
    .record_halve       (record_halve),
    .record_tag         (record_tag),
    .record_crc_select  (record_crc_select),
    .record_send_failed (record_send_failed),
    .record_dropped     (record_dropped),
    .record_interleave  (record_interleave),
    .record_crc_ones    (record_crc_ones),
    .record_rnti        (record_rnti),
    .step_write         (step_write),
    .step_pair          (step_pair),
    .step_parent        (step_parent),
    .step_bit           (step_bit),
    .record_end         (record_end),
    .end_pair           (end_pair),
    .end_metric         (end_metric),
    .dec_tdata          (dec_tdata),
    .dec_tvalid         (dec_tvalid),
    .dec_tready         (dec_tready),
    .dec_tlast          (dec_tlast)
  );

  // SCAN
  // chains are stitched in the layout; the flow drives these outputs
  assign scan_out = 8'b0;

endmodule
