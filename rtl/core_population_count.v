// Number of set bits among up to sixteen, as an adder tree.
module core_population_count #(
  parameter WIDTH = 16
) (
  input  [WIDTH-1:0] bits,
  output [4:0]       count
);

  genvar i;

  wire [15:0] padded = {{(16-WIDTH){1'b0}}, bits};

  // PAIRS, QUADS, OCTETS
  wire [15:0] pair;
  wire [11:0] quad;
  wire [7:0]  octet;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_pair
      assign pair[2*i +: 2] = {1'b0, padded[2*i]} + {1'b0, padded[2*i+1]};
    end

    for (i = 0; i < 4; i = i + 1) begin : g_quad
      assign quad[3*i +: 3] = {1'b0, pair[4*i +: 2]} + {1'b0, pair[4*i+2 +: 2]};
    end

    for (i = 0; i < 2; i = i + 1) begin : g_octet
      assign octet[4*i +: 4] = {1'b0, quad[6*i +: 3]} + {1'b0, quad[6*i+3 +: 3]};
    end
  endgenerate

  assign count = {1'b0, octet[3:0]} + {1'b0, octet[7:4]};

endmodule
