// Path metrics and list state of the codeword in decode.
module metric_unit #(
  parameter LIST_SIZE = 16
) (
  input                          clock,
  input                          reset_n,

  input                          start_valid,
  input                          start_codeword,
  input      [4:0]               start_list_size,

  input                          leaf_valid,
  input      [1:0]               leaf_kind,
  input                          leaf_codeword,
  input      [6*LIST_SIZE-1:0]   leaf_llr,
  input      [LIST_SIZE-1:0]     leaf_parity_bit,

  input                          select_write,
  input                          select_codeword,
  input      [10*LIST_SIZE-1:0]  select_metric,
  input      [4:0]               select_count,

  output reg                     live_codeword,
  output reg [4:0]               live_list_size,
  output reg [4:0]               active_count,
  output     [LIST_SIZE-1:0]     active_slot,
  output     [20*LIST_SIZE-1:0]  candidate_metric,  // 2j: metric of slot j, 2j+1: with its penalty
  output     [10*LIST_SIZE-1:0]  path_metric
);

  genvar j;

  // LEAF UPDATE
  wire parity_leaf = leaf_kind[1];
  wire leaf_update = leaf_valid & ~leaf_kind[0] & (leaf_codeword == live_codeword);

  wire [LIST_SIZE-1:0] metric_high;
  wire                 normalize = &metric_high;

  generate
    for (j = 0; j < LIST_SIZE; j = j + 1) begin : slot
      localparam [4:0] SLOT = j;

      reg  [9:0]  metric;
      wire        sign = leaf_llr[6*j+5];

      // |llr| as the ones' complement plus a carry in
      wire [4:0]  magnitude = leaf_llr[6*j +: 5] ^ {5{sign}};
      wire [10:0] sum = {1'b0, metric} + {6'b0, magnitude} + {10'b0, sign};
      wire [9:0]  saturated = sum[9:0] | {10{sum[10]}};

      wire        hard_mismatch = parity_leaf ? (sign ^ leaf_parity_bit[j]) : sign;
      wire [9:0]  updated = hard_mismatch ? saturated : metric;

      assign active_slot[j] = SLOT < active_count;
      assign metric_high[j] = updated[9] | ~active_slot[j];

      // Slot 0 is cleared by a start. The write of a selection never meets a start,
      // because the selection unit drops it in that cycle.
      if (j == 0) begin : first
        always @(posedge clock) begin
          if (start_valid)
            metric <= 10'd0;
          else if (select_write)
            metric <= select_metric[10*j +: 10];
          else if (leaf_update)
            metric <= {updated[9] & ~normalize, updated[8:0]};
        end
      end else begin : other
        always @(posedge clock) begin
          if (select_write)
            metric <= select_metric[10*j +: 10];
          else if (leaf_update)
            metric <= {updated[9] & ~normalize, updated[8:0]};
        end
      end

      assign candidate_metric[20*j +: 10] = metric;
      assign candidate_metric[20*j+10 +: 10] = saturated;
      assign path_metric[10*j +: 10] = metric;
    end
  endgenerate

  // LIVE STATE
  always @(posedge clock) begin
    if (!reset_n) begin
      live_codeword <= 1'b0;
      active_count <= 5'd0;
    end else if (start_valid) begin
      live_codeword <= start_codeword;
      active_count <= 5'd1;
    end else if (select_write) begin
      active_count <= select_count;
    end
  end

  always @(posedge clock) begin
    if (start_valid)
      live_list_size <= start_list_size;
  end

  // CHECKS
  always @(posedge clock) begin
    if (reset_n) begin
      if (select_write)
        assert (select_codeword == live_codeword && !start_valid);
      assert (!(select_write && leaf_update));
      assert (!(leaf_valid && leaf_kind == 2'd3));
    end
  end

endmodule
