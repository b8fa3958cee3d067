// Integrated clock gate
module icg (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latched;

  // latch open while the clock is low
  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
