// Release and retirement probe for the slice testbench
module release_probe (
  input logic        clk,
  input logic        rel_valid,
  input logic        rel_ready,
  input logic [11:0] rel_qx,
  input logic [11:0] rel_qy,
  input logic [15:0] rel_cov,
  input logic [5:0]  rel_token,
  input logic        retire_valid,
  input logic [5:0]  retire_token
);

  // Sample between edges, so that the bench counts each event on the edge that follows.
  always @(negedge clk) begin
    rop_slice_tb.release_probe_edge(rel_valid && rel_ready, {rel_qy, rel_qx}, rel_cov, rel_token,
                                    retire_valid, retire_token);
  end

endmodule

// Bound only in the runs outside the sign-off list, which may reach inside the design
bind rop_slice release_probe u_release_probe (
  .clk          (clk),
  .rel_valid    (rel_valid),
  .rel_ready    (rel_ready),
  .rel_qx       (rel_qx),
  .rel_qy       (rel_qy),
  .rel_cov      (rel_cov),
  .rel_token    (rel_token),
  .retire_valid (retire_valid),
  .retire_token (retire_token)
);
