// Five-bit cyclic parity register of every slot for the parity-check leaves.
module parity_registers #(
  parameter LIST_SIZE = 16
) (
  input                          clock,
  input                          reset_n,

  input                          restart,          // first command of a codeword at the port
  input                          leaf_step,        // leaf command at the port
  input                          select_write,     // live selection, cycle c+5
  input      [4*LIST_SIZE-1:0]   select_parent,
  input      [LIST_SIZE-1:0]     select_bit,
  output     [LIST_SIZE-1:0]     parity_bit        // bit of a parity-check leaf at the port
);

  genvar r;

  // Bit i of a register is y_i of TS 38.212, section 5.3.1.2. A leaf rotates the register,
  // so a parity-check leaf at the port takes y1, which becomes y0. Only information bits
  // are XORed in, at the selection.
  wire [5*LIST_SIZE-1:0] register_bus;

  generate
    for (r = 0; r < LIST_SIZE; r = r + 1) begin : g_slot
      reg  [4:0] y;

      wire [4:0] parent_y = register_bus[5*select_parent[4*r +: 4] +: 5];
      wire [4:0] rotated = {y[0], y[4:1]};

      assign register_bus[5*r +: 5] = y;
      assign parity_bit[r] = y[1];

      always @(posedge clock) begin
        if (!reset_n | restart)
          y <= 5'd0;
        else if (select_write)
          y <= {parent_y[4:1], parent_y[0] ^ select_bit[r]};
        // a parity-check bit is XORed into y0, which leaves it 0
        else if (leaf_step)
          y <= rotated;
      end
    end
  endgenerate

  // CHECKS
  always @(posedge clock) begin
    if (reset_n)
      assert (!(select_write & leaf_step));
  end

endmodule
