// Exact age order within each tag group and the ordering check of both heads.
module mfc_order (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // enqueue of a new slot
  input  logic        enqueue_valid,
  input  logic [5:0]  enqueue_slot,
  input  logic [4:0]  enqueue_group,

  // slot state
  input  logic [63:0] incomplete,
  input  logic [63:0] fence,
  input  logic [63:0] barrier,
  input  logic [4:0]  group [64],
  input  logic [63:0] retiring,

  // heads
  input  logic [1:0]  head_present,
  input  logic [5:0]  head_slot [2],
  input  logic [1:0]  head_take,
  input  logic        dispatch_enable,
  input  logic        enable_changing,
  output logic [1:0]  head_valid
);

  // AGE MATRIX
  // Row i bit j is set while slot j is older than slot i, of the same group and incomplete. Commands of
  // different groups never wait on each other, so the group match is folded into the row when it is written.
  // Rows of free slots are not cleared; a row is written whole when its slot is enqueued.
  // Every row is written from its own block under its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [0:63][63:0] older;
  /* verilator lint_on MULTIDRIVEN */
  logic [63:0] same_group;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      same_group[j] = incomplete[j] && group[j] == enqueue_group;
    end
  end

  // A retire clears a column in every row, so each row gate opens on any retire as well as on its enqueue.
  logic retire_any;

  assign retire_any = |retiring;

  for (genvar i = 0; i < 64; i++) begin : g_row
    logic enqueue_row;
    logic older_clk;

    assign enqueue_row = enqueue_valid && enqueue_slot == 6'(i);

    mfc_clock_gate u_older_gate (
      .clk        (clk),
      .enable     (enqueue_row || retire_any),
      .test_enable(scan_en),
      .gated_clk  (older_clk)
    );

    always_ff @(posedge older_clk) begin
      if (enqueue_row) begin
        older[i] <= same_group;
      end else begin
        older[i] <= older[i] & ~retiring;
      end
    end
  end

  // WAIT CONDITIONS PER SLOT
  // These stay on the ungated clock and follow the rows at every edge, because the queue's one-cycle
  // push delay relies on them being current when a new slot can first become a head.
  logic [63:0] older_any;      // an older incomplete command of the group exists
  logic [63:0] older_barrier;  // one of them is a barrier

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      older_any[i] <= |older[i];
      older_barrier[i] <= |(older[i] & barrier);
    end
  end

  // HEAD CHECK
  logic [1:0] runnable;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic ordered;
      ordered = fence[head_slot[d]] || barrier[head_slot[d]];
      runnable[d] = !older_barrier[head_slot[d]] && !(ordered && older_any[head_slot[d]]);
    end
  end

  // A CONFIG write in its data phase closes both heads until the new value is in place.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        head_valid[d] <= head_present[d] && !head_take[d] && dispatch_enable && !enable_changing && runnable[d];
      end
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
      for (int d = 0; d < 2; d++) begin
        assert (!head_valid[d] || incomplete[head_slot[d]]);
        assert (!head_take[d] || head_valid[d]);
      end
      for (int i = 0; i < 64; i++) begin
        // a new slot is younger than every row that is still live
        assert (!(enqueue_valid && enqueue_slot == 6'(i)) || incomplete[i] == 1'b0);
        assert (!incomplete[i] || !(enqueue_valid && older[i][enqueue_slot]));
      end
    end
  end

endmodule
