// Reset synchronizer
module sync_reset (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic released;

  sync_bit u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (released)
  );

  // test_mode holds the domain out of reset so that scan controls every flop
  assign reset = ~released & ~test_mode;

endmodule
