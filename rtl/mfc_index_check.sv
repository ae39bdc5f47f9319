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

  always_ff @(posedge clk) begin
    if (!rst && enable) begin
      assert (index < BITS'(ENTRIES))
        else $error("index %0d read past the last of %0d entries", index, ENTRIES);
    end
  end

endmodule
