// Integrated clock gate of the kit, shared by every gated register group.
module mfc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The latch inside the cell holds the enable while clk is high, so a change of enable in the
  // high phase never clips a pulse.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
