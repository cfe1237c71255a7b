// Command, decision and result registers at the LLR engine pins.
module engine_ports #(
  parameter LIST_SIZE = 16
) (
  input                          clock,
  input                          reset_n,

  // COMMAND, cycle c-1
  input                          send_valid,
  input      [1:0]               send_op,
  input                          send_src,
  input      [3:0]               send_stage,
  input      [6:0]               send_offset,
  output reg                     eng_cmd_valid,
  output reg [1:0]               eng_cmd_op,
  output reg                     eng_cmd_src,
  output reg [3:0]               eng_cmd_stage,
  output reg [6:0]               eng_cmd_offset,

  // DECISION
  input                          decision_load,
  input      [4*LIST_SIZE-1:0]   decision_parent,
  input      [LIST_SIZE-1:0]     decision_bit,
  output reg                     eng_dec_valid,
  output reg [4*LIST_SIZE-1:0]   eng_dec_parent,
  output reg [LIST_SIZE-1:0]     eng_dec_bit,
  output reg                     decision_waiting,

  // RESULT
  input                          eng_res_valid,
  input      [24*LIST_SIZE-1:0]  eng_res_data,
  output reg                     result_valid,
  output reg [24*LIST_SIZE-1:0]  result_data
);

  // COMMAND PORT
  always @(posedge clock) begin
    if (!reset_n) begin
      eng_cmd_valid <= 1'b0;
      eng_cmd_op <= 2'd0;
      eng_cmd_src <= 1'b0;
      eng_cmd_stage <= 4'd0;
      eng_cmd_offset <= 7'd0;
    end else begin
      eng_cmd_valid <= send_valid;
      eng_cmd_op <= send_op;
      eng_cmd_src <= send_src;
      eng_cmd_stage <= send_stage;
      eng_cmd_offset <= send_offset;
    end
  end

  // DECISION PORT
  // A decision is held until a command leaves with it.
  wire decision_ready = decision_load | decision_waiting;

  always @(posedge clock) begin
    if (!reset_n) begin
      eng_dec_valid <= 1'b0;
      decision_waiting <= 1'b0;
    end else begin
      eng_dec_valid <= decision_ready & send_valid;
      decision_waiting <= decision_ready & ~send_valid;
    end
  end

  always @(posedge clock) begin
    if (decision_load) begin
      eng_dec_parent <= decision_parent;
      eng_dec_bit <= decision_bit;
    end
  end

  // RESULT PORT
  always @(posedge clock) begin
    if (!reset_n)
      result_valid <= 1'b0;
    else
      result_valid <= eng_res_valid;
  end

  always @(posedge clock) begin
    result_data <= eng_res_data;
  end

endmodule
