// Integrated clock gate that stays open while its domain is in reset.
module clock_gate (
  input  clock,
  input  enable,
  input  reset_active,
  input  scan_enable,
  output gated_clock
);

  // open during reset, so that synchronous resets behind the gate take effect
  wire open_gate = enable | reset_active;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clock),
    .ENA  (open_gate),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
