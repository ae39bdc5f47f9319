// Simulation check that a table index stays below the table's length.
(* keep *)
module mfc_index_check #(
  parameter int ENTRIES = 28,
  parameter int BITS = 6
) (
  input logic            clk,
  input logic            rst,
  input logic            enable,
  input logic [BITS-1:0] index
);

  // The check waits for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertion alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && !rst && enable) begin
      assert (index < BITS'(ENTRIES))
        else $error("index %0d read past the last of %0d entries", index, ENTRIES);
    end
  end

endmodule
