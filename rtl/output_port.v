// Decoded-bit stream port registers behind a one-beat skid buffer.
module output_port (
  input         clock,
  input         reset_n,
  input         beat_valid,
  input  [31:0] beat_data,
  input         beat_last,
  output        beat_ready,
  output        last_accepted,          // the beat with dec_tlast left in the previous cycle
  output [31:0] dec_tdata,
  output        dec_tvalid,
  input         dec_tready,
  output        dec_tlast
);

  reg [31:0] port_data;
  reg        port_valid;
  reg        port_last;
  reg [31:0] skid_data;
  reg        skid_valid;
  reg        skid_last;
  reg        last_done;

  // Ready is the only input that reaches logic before a flip-flop: AXI4-Stream forbids
  // dropping valid before the handshake, so the port registers must advance on it in the same cycle.
  wire port_open = ~port_valid | dec_tready;
  wire handshake = beat_valid & ~skid_valid;

  // PORT REGISTERS
  always @(posedge clock) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
      skid_valid <= 1'b0;
      last_done <= 1'b0;
    end else begin
      last_done <= port_valid & dec_tready & port_last;
      if (port_open) begin
        if (skid_valid) begin
          port_valid <= 1'b1;
          port_last <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          port_valid <= handshake;
          port_last <= beat_last & handshake;
        end
      end else if (handshake) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always @(posedge clock) begin
    if (port_open & skid_valid)
      port_data <= skid_data;
    else if (port_open & handshake)
      port_data <= beat_data;
  end

  // SKID BUFFER
  always @(posedge clock) begin
    if (~port_open & handshake) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  assign beat_ready = ~skid_valid;
  assign last_accepted = last_done;
  assign dec_tdata = port_data;
  assign dec_tvalid = port_valid;
  assign dec_tlast = port_last;

endmodule
