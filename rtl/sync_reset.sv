// Reset synchronizer
module sync_reset #(
  parameter bit EARLY_STAGE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_early
);

  logic released;

  sync_bit u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (released)
  );

  // With the early stage, the domain's reset comes one edge after the synchronizer's output,
  // and reset_early covers that edge as well, so that link handshakes clear before the logic
  // behind them. test_mode holds the domain out of reset so that scan controls every flop.
  if (EARLY_STAGE) begin : g_early
    logic released_late;

    always_ff @(posedge clk) begin
      released_late <= released;
    end

    assign reset       = ~released_late & ~test_mode;
    assign reset_early = ~(released & released_late) & ~test_mode;
  end
  else begin : g_direct
    assign reset       = ~released & ~test_mode;
    assign reset_early = reset;
  end

endmodule
