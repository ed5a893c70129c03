// =============================================================================
// revision_bit.sv
// Metal-programmable constant bit
// =============================================================================

// The bit is driven by a kept tie cell, with a tie cell of the other value
// beside it whose output is left open. A metal and via change that moves
// the net from one cell to the other flips the bit.

module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_L u_tie   (.H (value));
    TIELOx1_ASAP7_75t_L u_other (.L ());
  end else begin : g_low
    TIELOx1_ASAP7_75t_L u_tie   (.L (value));
    TIEHIx1_ASAP7_75t_L u_other (.H ());
  end

endmodule
