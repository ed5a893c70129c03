// =============================================================================
// TIEHIx1_ASAP7_75t_L.v
// Tie-high cell model for project simulations
// =============================================================================

module TIEHIx1_ASAP7_75t_L (
  output H
);

  assign H = 1'b1;

endmodule
