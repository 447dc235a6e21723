// Tie cell for one constant bit that a metal-only change can reconnect.
module ldpc_tie_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic level
);

  if (VALUE) begin : g_tie
    sg13g2_tiehi u_cell (
      .L_HI(level)
    );
  end else begin : g_tie
    sg13g2_tielo u_cell (
      .L_LO(level)
    );
  end

endmodule
