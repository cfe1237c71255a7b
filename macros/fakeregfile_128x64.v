// Simulation model of the two-clock 128x64 register file, with the pins of its LEF view.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // read data holds while the read enable is low
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // IDLE CLOCK CHECK
  // The clock gates pass an edge only with an access, and in reset. The model
  // does not see the reset, so with +idle_clock_limit=N only a run of more than
  // N edges with neither port enabled is an error. A pause of the clock ends a
  // run. Either enable counts for both clocks, because an LLR bank drives both
  // clock pins from one gate.
  integer  idle_limit = 0;
  integer  read_idle = 0;
  integer  write_idle = 0;
  realtime read_edge = 0;
  realtime write_edge = 0;
  realtime read_period = 0;
  realtime write_period = 0;
  realtime read_gap;
  realtime write_gap;

  initial
    if (!$value$plusargs("idle_clock_limit=%d", idle_limit))
      idle_limit = 0;

  always @(posedge rclk) begin
    read_gap = $realtime - read_edge;
    if (read_edge > 0 && (read_period == 0 || read_gap < read_period))
      read_period = read_gap;
    read_edge = $realtime;
    if (ren_in || wen_in)
      read_idle = 0;
    else if (read_period > 0 && read_gap > 1.5 * read_period)
      read_idle = 1;
    else
      read_idle = read_idle + 1;
    if (idle_limit > 0 && read_idle == idle_limit + 1)
      $error("read clock ran %0d edges without an access", read_idle);
  end

  always @(posedge wclk) begin
    write_gap = $realtime - write_edge;
    if (write_edge > 0 && (write_period == 0 || write_gap < write_period))
      write_period = write_gap;
    write_edge = $realtime;
    if (ren_in || wen_in)
      write_idle = 0;
    else if (write_period > 0 && write_gap > 1.5 * write_period)
      write_idle = 1;
    else
      write_idle = write_idle + 1;
    if (idle_limit > 0 && write_idle == idle_limit + 1)
      $error("write clock ran %0d edges without an access", write_idle);
  end

endmodule
