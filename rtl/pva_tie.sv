// Tie cell pair

module pva_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // Place both cells, so that a change of the metal connection alone can give the other value
  logic high;
  logic low;

  sg13g2_tiehi u_high (
    .L_HI(high)
  );

  sg13g2_tielo u_low (
    .L_LO(low)
  );

  assign value = VALUE ? high : low;

endmodule
