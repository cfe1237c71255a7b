// Per-core select of one LLR bank or the channel word into the engine read-data port register.
module pointer_crossbar #(
  parameter LIST_SIZE = 16
) (
  input                          clock,
  input                          reset_n,

  // SELECTS, cycle c-2
  input                          issue_reads_bank,
  input                          issue_reads_channel,
  input      [4*LIST_SIZE-1:0]   read_bank,

  // READ DATA, cycle c-1
  input      [48*LIST_SIZE-1:0]  bank_data,
  input      [47:0]              channel_llr,
  output reg [48*LIST_SIZE-1:0]  port_data
);

  genvar r;
  genvar b;

  // Selects are registered one-hot, so that the macro data meet only an AND-OR tree.
  generate
    for (r = 0; r < LIST_SIZE; r = r + 1) begin : g_core
      reg  [LIST_SIZE-1:0] bank_select;
      reg                  channel_select;
      wire [47:0]          picked [0:LIST_SIZE];

      for (b = 0; b < LIST_SIZE; b = b + 1) begin : g_bank_select
        localparam [3:0] BANK = b;

        always @(posedge clock) begin
          if (!reset_n)
            bank_select[b] <= 1'b0;
          else
            bank_select[b] <= issue_reads_bank & (read_bank[4*r +: 4] == BANK);
        end
      end

      always @(posedge clock) begin
        if (!reset_n)
          channel_select <= 1'b0;
        else
          channel_select <= issue_reads_channel;
      end

      // AND-OR TREE
      assign picked[0] = {48{channel_select}} & channel_llr;

      for (b = 0; b < LIST_SIZE; b = b + 1) begin : g_pick
        assign picked[b+1] = picked[b] | ({48{bank_select[b]}} & bank_data[48*b +: 48]);
      end

      always @(posedge clock) begin
        port_data[48*r +: 48] <= picked[LIST_SIZE];
      end
    end
  endgenerate

endmodule
