// Index of the lowest set bit of a vector of up to 64 bits.
module mfc_find_first #(
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] vector,
  output logic             found,
  output logic [5:0]       index
);

  logic [63:0] padded;
  logic [7:0]  group_any;
  logic [2:0]  group_low [8];
  logic [2:0]  group_index;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_eight = 3'(i);
      end
    end
  endfunction

  assign padded = 64'(vector);

  // Two levels of eight keep the depth near that of a 64:1 mux
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |padded[8*g +: 8];
      group_low[g] = lowest_of_eight(padded[8*g +: 8]);
    end
  end

  assign group_index = lowest_of_eight(group_any);
  assign found = |group_any;
  assign index = {group_index, group_low[group_index]};

endmodule
