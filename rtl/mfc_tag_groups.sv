// Incomplete-command counters and sticky error bits of the 32 tag groups.
module mfc_tag_groups (
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,  // no gated groups, each counter has only seven flops
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        enqueue_valid,
  input  logic [4:0]  enqueue_group,
  input  logic [3:0]  retire_valid,
  input  logic [4:0]  retire_group [4],
  input  logic [3:0]  retire_error,
  input  logic [31:0] error_clear,
  output logic [6:0]  count [32],
  output logic [31:0] error
);

  // UPDATES PER GROUP
  // One enqueue and up to four completions can meet on one group in a cycle, and all of them apply.
  logic [31:0] increment;
  logic [2:0]  decrement [32];
  logic [31:0] error_set;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      increment[g] = enqueue_valid && enqueue_group == 5'(g);
      decrement[g] = '0;
      error_set[g] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (retire_valid[e] && retire_group[e] == 5'(g)) begin
          decrement[g] = decrement[g] + 3'd1;
          error_set[g] = error_set[g] | retire_error[e];
        end
      end
    end
  end

  // COUNTERS AND ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 32; g++) begin
        count[g] <= '0;
      end
      error <= '0;
    end else begin
      for (int g = 0; g < 32; g++) begin
        count[g] <= count[g] + {6'd0, increment[g]} - {4'd0, decrement[g]};
      end
      error <= (error & ~error_clear) | error_set;
    end
  end

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && !rst) begin
      for (int g = 0; g < 32; g++) begin
        assert ({1'b0, count[g]} + {7'd0, increment[g]} >= {5'd0, decrement[g]});
        assert (!increment[g] || count[g] != 7'd64);
      end
    end
  end

endmodule
