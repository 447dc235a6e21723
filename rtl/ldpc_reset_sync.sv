// Reset synchronizer for one clock domain, bypassed in test mode.
module ldpc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,      // sampled by the synchronizer
  input  logic rst_n_bypass,  // passed on in test mode
  output logic rst_n_out
);

  logic synced_rst_n;

  // The reset port is sampled as data, so the synchronizer flops need no reset
  // of their own.
  ldpc_sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n_in),
    .q    (synced_rst_n)
  );

  // The bypass is a library multiplexer, so that synthesis cannot merge it
  // with the logic around it. Merged, it gained a consensus term through
  // which timing saw the raw reset reach dmd_clk logic with test_mode at 0.
  sg13g2_mux2_1 u_bypass (
    .A0(synced_rst_n),
    .A1(rst_n_bypass),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
