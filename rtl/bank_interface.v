// Read and write ports, enables and clock gates of the per-path LLR banks.
module bank_interface #(
  parameter LIST_SIZE = 16
) (
  input                          clock,
  input                          reset_n,
  input                          scan_enable,

  // READ, formed in cycle c-3
  input                          form_reads_bank,
  input      [1:0]               form_parent_slice,
  input      [4*LIST_SIZE-1:0]   slice_used,
  input      [6:0]               read_word,        // read-address register
  output     [48*LIST_SIZE-1:0]  bank_data,

  // WRITE, set up in cycle c+2
  input                          write_next,
  input      [6:0]               write_word_next,
  input                          write_high_next,
  input      [LIST_SIZE-1:0]     active,
  input                          result_valid,     // cycle c+3
  input      [24*LIST_SIZE-1:0]  result_data,
  output     [LIST_SIZE-1:0]     write_banks
);

  genvar j;

  // READ ENABLES
  reg [LIST_SIZE-1:0] read_enable;

  generate
    for (j = 0; j < LIST_SIZE; j = j + 1) begin : g_read_enable
      wire [3:0] bank_slices = slice_used[4*j +: 4];

      always @(posedge clock) begin
        if (!reset_n)
          read_enable[j] <= 1'b0;
        else
          read_enable[j] <= form_reads_bank & bank_slices[form_parent_slice];
      end
    end
  endgenerate

  // WRITE REGISTERS
  reg [LIST_SIZE-1:0] write_enable;
  reg [6:0]           write_address;
  reg                 write_high;

  always @(posedge clock) begin
    if (!reset_n)
      write_enable <= {LIST_SIZE{1'b0}};
    else
      write_enable <= {LIST_SIZE{write_next}} & active;
  end

  always @(posedge clock) begin
    write_address <= write_word_next;
    write_high <= write_high_next;
  end

  assign write_banks = write_enable & {LIST_SIZE{result_valid}};

  // four LLRs go to both halves and the mask picks one
  wire [63:0] write_mask = {16'd0, {24{write_high}}, {24{~write_high}}};

  // LLR BANKS
  wire reset_active = ~reset_n;

  generate
    for (j = 0; j < LIST_SIZE; j = j + 1) begin : g_bank
      wire        bank_clock;
      // bits 63:48 of a bank word are never written
      /* verilator lint_off UNUSEDSIGNAL */
      wire [63:0] bank_word;
      /* verilator lint_on UNUSEDSIGNAL */
      wire [23:0] core_result = result_data[24*j +: 24];

      clock_gate u_clock_gate (
        .clock        (clock),
        .enable       (read_enable[j] | write_banks[j]),
        .reset_active (reset_active),
        .scan_enable  (scan_enable),
        .gated_clock  (bank_clock)
      );

      regfile_128x64 u_bank (
        .read_clock    (bank_clock),
        .read_enable   (read_enable[j]),
        .read_address  (read_word),
        .read_data     (bank_word),
        .write_clock   (bank_clock),
        .write_enable  (write_banks[j]),
        .write_address (write_address),
        .write_data    ({16'd0, core_result, core_result}),
        .write_mask    (write_mask)
      );

      assign bank_data[48*j +: 48] = bank_word[47:0];

      // CHECKS
      always @(posedge clock) begin
        if (reset_n)
          assert (!(read_enable[j] & write_banks[j] & (read_word == write_address)));
      end
    end
  endgenerate

endmodule
