// Flip-flop map with the inversion at the output
module \$_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  wire stored_n;

  // The cell drives only the complement of the bit it stores, so the inverter follows it and the
  // stored bit equals the register's value, as the sign-off comparison with the RTL expects. The
  // SRAM collars take the complement directly.
  DFFHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (D),
    .QN  (stored_n)
  );

  assign Q = ~stored_n;

endmodule
