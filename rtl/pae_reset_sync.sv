module pae_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  pae_sync_bit u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Scan patterns drive the reset pin straight through, past the synchronizer.
  assign rst_n = test_mode ? rst_in_n : synced_n;

endmodule
