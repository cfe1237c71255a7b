// Metric comparison as a borrow chain of majority gates.
module rank_compare (
  input  [9:0] low,
  input  [9:0] high,
  output       low_wins
);

  genvar b;

  // low <= high exactly when high - low does not borrow
  wire [10:0] carry;

  assign carry[0] = 1'b1;

  generate
    for (b = 0; b < 10; b = b + 1) begin : chain
      assign carry[b+1] = (high[b] & ~low[b]) | (high[b] & carry[b]) | (~low[b] & carry[b]);
    end
  endgenerate

  assign low_wins = carry[10];

endmodule
