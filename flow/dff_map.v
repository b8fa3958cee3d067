// Flip-flop map with the inversion at the data input
module \$_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  // The cell stores the complement of its input, so the inverter goes ahead of it and the
  // output feeds the logic directly. A flop that drives an SRAM collar then needs no
  // inverter between its output and the collar.
  DFFHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (~D),
    .QN  (Q)
  );

endmodule
