// Simulation model of the single-port 256x128 SRAM, with the pins of its LEF view.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // a write returns the old word on the read port
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // IDLE CLOCK CHECK
  // With +idle_clock_limit=N, a run of more than N clock edges without an
  // access is an error, as in the register-file model. A pause of the clock
  // ends a run.
  integer  idle_limit = 0;
  integer  idle = 0;
  realtime edge_time = 0;
  realtime period = 0;
  realtime gap;

  initial
    if (!$value$plusargs("idle_clock_limit=%d", idle_limit))
      idle_limit = 0;

  always @(posedge clk) begin
    gap = $realtime - edge_time;
    if (edge_time > 0 && (period == 0 || gap < period))
      period = gap;
    edge_time = $realtime;
    if (ce_in)
      idle = 0;
    else if (period > 0 && gap > 1.5 * period)
      idle = 1;
    else
      idle = idle + 1;
    if (idle_limit > 0 && idle == idle_limit + 1)
      $error("clock ran %0d edges without an access", idle);
  end

endmodule
