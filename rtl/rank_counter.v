// Count of the 31 candidates that beat one candidate, as a tree of adders with carry in.
module rank_counter (
  input  [30:0] beaten_by,
  output [4:0]  rank
);

  genvar g;

  // Every level adds two counts of 2^n - 1 inputs and one more input as the carry in,
  // so each sum fits one bit more than its operands.
  wire [15:0] count3;
  wire [11:0] count7;
  wire [7:0]  count15;

  generate
    for (g = 0; g < 8; g = g + 1) begin : triple
      assign count3[2*g +: 2] = {1'b0, beaten_by[3*g]} + {1'b0, beaten_by[3*g+1]} + {1'b0, beaten_by[3*g+2]};
    end

    for (g = 0; g < 4; g = g + 1) begin : seven
      assign count7[3*g +: 3] = {1'b0, count3[4*g +: 2]} + {1'b0, count3[4*g+2 +: 2]} + {2'b0, beaten_by[24+g]};
    end

    for (g = 0; g < 2; g = g + 1) begin : fifteen
      assign count15[4*g +: 4] = {1'b0, count7[6*g +: 3]} + {1'b0, count7[6*g+3 +: 3]} + {3'b0, beaten_by[28+g]};
    end
  endgenerate

  assign rank = {1'b0, count15[3:0]} + {1'b0, count15[7:4]} + {4'b0, beaten_by[30]};

endmodule
