// Wrapper cell maps

// Integrated clock gate
module icg (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule

// SRAM input collar: one OR-AND-invert cell, which synthesis must not merge with the logic around
// it
module collar (
  input  functional,
  input  functional_select,
  input  bist,
  input  bist_select,
  output to_sram
);

  // Every input is complemented, so that the cell takes the QN output of each flop without an
  // inverter between them and the flop stays one cell from the SRAM pin.
  OAI22x1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .A1 (~functional),
    .A2 (~functional_select),
    .B1 (~bist),
    .B2 (~bist_select),
    .Y  (to_sram)
  );

endmodule
