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

  // Scan drives the reset straight from the pin. The bypass is a kit gate of
  // its own, so that synthesis cannot merge it with the synchronizer output
  // and the raw pin reaches the registers only through this gate.
  logic pin_reset;

  AND2x2_ASAP7_75t_R u_bypass_gate (
    .A(test_mode),
    .B(!rst_n),
    .Y(pin_reset)
  );

  assign rst = pin_reset || (!test_mode && !rst_n_sync);

endmodule
