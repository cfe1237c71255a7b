// Synchronizer of an active-low reset port, bypassed in test mode.
module reset_synchronizer (
  input  clock,
  input  reset_n_in,
  input  test_mode,
  output reset_n_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clock) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // scan controls the reset directly from the port
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
