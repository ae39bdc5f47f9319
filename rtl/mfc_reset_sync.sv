// Functional reset synchronizer with test-mode bypass.
module mfc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  // Both edges of rst_n are synchronized, without an asynchronous set, so
  // that assertion is a timed path like release.
  mfc_sync2 #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  // Scan drives the reset straight from the pin
  assign rst = test_mode ? !rst_n : !rst_n_sync;

endmodule
