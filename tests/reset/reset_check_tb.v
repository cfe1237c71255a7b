// Four-state reset check: after both resets no control output of the block is unknown.
`timescale 1ns/1ps
module reset_check_tb;

  parameter LIST_SIZE = 13;

  reg                       clk = 1'b0;
  reg                       dmp_clk = 1'b0;
  reg                       rst_n = 1'b0;
  reg                       dmp_rst_n = 1'b0;
  reg  [47:0]               dmp_tdata = 48'd0;
  reg                       dmp_tvalid = 1'b0;
  reg                       dmp_tlast = 1'b0;
  wire                      dmp_tready;
  wire                      eng_cmd_valid;
  wire [1:0]                eng_cmd_op;
  wire                      eng_cmd_src;
  wire [3:0]                eng_cmd_stage;
  wire [6:0]                eng_cmd_offset;
  wire [48*LIST_SIZE-1:0]   eng_rd_data;
  reg                       eng_res_valid = 1'b0;
  reg  [24*LIST_SIZE-1:0]   eng_res_data = 0;
  wire                      eng_dec_valid;
  wire [4*LIST_SIZE-1:0]    eng_dec_parent;
  wire [LIST_SIZE-1:0]      eng_dec_bit;
  wire [31:0]               dec_tdata;
  wire                      dec_tvalid;
  wire                      dec_tlast;
  wire [7:0]                scan_out;

  bratsk_psu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eng_cmd_valid  (eng_cmd_valid),
    .eng_cmd_op     (eng_cmd_op),
    .eng_cmd_src    (eng_cmd_src),
    .eng_cmd_stage  (eng_cmd_stage),
    .eng_cmd_offset (eng_cmd_offset),
    .eng_rd_data    (eng_rd_data),
    .eng_res_valid  (eng_res_valid),
    .eng_res_data   (eng_res_data),
    .eng_dec_valid  (eng_dec_valid),
    .eng_dec_parent (eng_dec_parent),
    .eng_dec_bit    (eng_dec_bit),
    .dmp_clk        (dmp_clk),
    .dmp_rst_n      (dmp_rst_n),
    .dmp_tdata      (dmp_tdata),
    .dmp_tvalid     (dmp_tvalid),
    .dmp_tready     (dmp_tready),
    .dmp_tlast      (dmp_tlast),
    .dec_tdata      (dec_tdata),
    .dec_tvalid     (dec_tvalid),
    .dec_tready     (1'b1),
    .dec_tlast      (dec_tlast),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #0.58 clk = ~clk;
  always #1.017 dmp_clk = ~dmp_clk;

  // ENGINE STAND-IN
  // Every result is a fixed LLR of +5, so every decision is known and the
  // decode runs to its end without a model of the SC cores.
  reg [1:0] command_age;

  always @(posedge clk) begin
    command_age <= {command_age[0], eng_cmd_valid === 1'b1};
    eng_res_valid <= command_age[0];
    eng_res_data <= {4*LIST_SIZE{6'd5}};
  end

  // STREAM
  reg [51:0] beats [0:4095];
  integer    beat;
  integer    codewords_out;
  integer    unknowns;
  reg        checking;
  reg [1023:0] case_file;

  initial begin
    if (!$value$plusargs("stream=%s", case_file))
      case_file = "tests/cases/reset_x.stream.hex";
    $readmemh(case_file, beats);
    beat = 0;
    codewords_out = 0;
    unknowns = 0;
    checking = 1'b0;
    command_age = 2'b00;
    repeat (8) @(posedge dmp_clk);
    rst_n = 1'b1;
    dmp_rst_n = 1'b1;
  end

  // outputs are judged from four cycles into the reset, once the synchronizers have passed it
  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    checking = 1'b1;
  end

  always @(posedge dmp_clk) begin
    if (dmp_rst_n && !beats[beat][51]) begin
      if (dmp_tvalid && dmp_tready === 1'b1) begin
        beat = beat + 1;
      end
      dmp_tvalid <= !beats[beat][51];
      dmp_tdata <= beats[beat][47:0];
      dmp_tlast <= beats[beat][48];
    end else begin
      dmp_tvalid <= 1'b0;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (checking) begin
      if ((^{eng_cmd_valid, eng_dec_valid, dec_tvalid} === 1'bx) ||
          (eng_cmd_valid && (^{eng_cmd_op, eng_cmd_src, eng_cmd_stage, eng_cmd_offset} === 1'bx)) ||
          (eng_dec_valid && (^{eng_dec_parent, eng_dec_bit} === 1'bx)) ||
          (dec_tvalid && (^{dec_tlast, dec_tdata} === 1'bx))) begin
        unknowns = unknowns + 1;
        if (unknowns < 5)
          $display("RESET CHECK unknown control output at %0t", $time);
      end
      if (dec_tvalid === 1'b1 && dec_tlast === 1'b1)
        codewords_out = codewords_out + 1;
    end
  end

  reg dmp_checking = 1'b0;

  initial begin
    repeat (4) @(posedge dmp_clk);
    #0.1;
    dmp_checking = 1'b1;
  end

  always @(posedge dmp_clk) begin
    if (dmp_checking && (dmp_tready === 1'bx)) begin
      unknowns = unknowns + 1;
      $display("RESET CHECK unknown dmp_tready at %0t", $time);
    end
  end

  // the case holds two codewords: list size 1, then the full list
  initial begin
    wait (codewords_out == 2);
    repeat (20) @(posedge clk);
    $display("RESET CHECK %s unknowns=%0d codewords=%0d", unknowns == 0 ? "PASS" : "FAIL", unknowns, codewords_out);
    $finish;
  end

  initial begin
    #20000;
    if (unknowns == 0 && codewords_out >= 2)
      $display("RESET CHECK PASS codewords=%0d", codewords_out);
    else
      $display("RESET CHECK FAIL timeout unknowns=%0d codewords=%0d", unknowns, codewords_out);
    $finish;
  end

endmodule
