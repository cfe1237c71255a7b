// Two-stage synchronizer for one level signal from another clock domain.
module synchronizer (
  input  clock,
  input  data_in,
  output data_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clock) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
