// Core reset probe for the slice testbench
module core_reset_probe (
  input logic clk,
  input logic core_reset
);

  always @(posedge clk) begin
    rop_slice_tb.core_reset_edge(core_reset);
  end

endmodule

// Bound only in the runs outside the sign-off list, which may reach inside the design
bind rop_slice core_reset_probe u_core_reset_probe (
  .clk        (clk),
  .core_reset (u_core_reset.reset)
);
