// SRAM input collar cell
module collar (
  input  logic functional,
  input  logic functional_select,
  input  logic bist,
  input  logic bist_select,
  output logic to_sram
);

  // one AND-OR cell between the driving flop and the SRAM pin
  assign to_sram = (functional & functional_select) | (bist & bist_select);

endmodule
