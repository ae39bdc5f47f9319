// Command queue: slot state, free set, completion, age lists and command macros.
module mfc_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  mfc_pkg::bist_cmd_t bist,
  output logic [1:0]   bist_fail,

  // allocation and enqueue
  output logic         allocate_ready,
  output logic [5:0]   allocate_slot,
  input  logic         allocate_take,
  input  logic         enqueue_valid,
  input  logic [5:0]   enqueue_slot,
  input  logic [127:0] enqueue_data,
  output logic [6:0]   free_count,

  // slot state for ordering
  output logic [63:0]  incomplete,
  output logic [63:0]  fence,
  output logic [63:0]  barrier,
  output logic [4:0]   group [64],
  output logic [63:0]  retiring,

  // heads and queue read
  output logic [1:0]   head_present,
  output logic [5:0]   head_slot [2],
  input  logic [1:0]   head_take,
  output logic         qrd_valid,
  output logic         qrd_dir,
  output logic [5:0]   qrd_slot,
  output logic [127:0] qrd_data,

  // transfer events
  input  logic [1:0]   xfer_valid,
  input  logic [1:0]   xfer_ready,
  input  logic [5:0]   xfer_qslot [2],
  input  logic [1:0]   ctx_end_valid,
  input  logic [5:0]   ctx_end_slot [2],
  input  logic [1:0]   ctx_end_err,
  input  logic [1:0]   xfer_done,
  input  logic [5:0]   xfer_done_qslot [2],
  input  logic [1:0]   xfer_done_err,

  // completions counted out of the tag groups
  output logic [3:0]   retire_valid,
  output logic [4:0]   retire_group [4],
  output logic [3:0]   retire_error
);

  // SLOT STATE
  logic [63:0] free;
  logic [63:0] direction;
  logic [63:0] ended;
  logic [63:0] error_flag;
  logic [5:0]  outstanding [64];
  logic [63:0] releasing;  // retired last cycle, free from the next

  // PER-SLOT EVENTS
  logic [63:0] enqueue_hit;
  logic [63:0] handshake_hit;
  logic [63:0] done_hit;
  logic [63:0] done_error;
  logic [63:0] end_hit;
  logic [63:0] end_error;
  logic [63:0] complete;
  logic [63:0] allocate_hit;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      enqueue_hit[s] = enqueue_valid && enqueue_slot == 6'(s);
      allocate_hit[s] = allocate_take && allocate_slot == 6'(s);
      handshake_hit[s] = 1'b0;
      done_hit[s] = 1'b0;
      done_error[s] = 1'b0;
      end_hit[s] = 1'b0;
      end_error[s] = 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (xfer_valid[d] && xfer_ready[d] && xfer_qslot[d] == 6'(s)) begin
          handshake_hit[s] = 1'b1;
        end
        if (xfer_done[d] && xfer_done_qslot[d] == 6'(s)) begin
          done_hit[s] = 1'b1;
          done_error[s] = done_error[s] | xfer_done_err[d];
        end
        if (ctx_end_valid[d] && ctx_end_slot[d] == 6'(s)) begin
          end_hit[s] = 1'b1;
          end_error[s] = end_error[s] | ctx_end_err[d];
        end
      end
    end
  end

  // COMPLETION
  // A slot completes in the cycle that its count reaches zero with the context ended, same-cycle events included.
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic zero_next;
      if (handshake_hit[s] == done_hit[s]) begin
        zero_next = outstanding[s] == 6'd0;
      end else begin
        zero_next = done_hit[s] && outstanding[s] == 6'd1;
      end
      complete[s] = incomplete[s] && (ended[s] || end_hit[s]) && zero_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (rst) begin
        incomplete[s] <= 1'b0;
        ended[s] <= 1'b0;
        error_flag[s] <= 1'b0;
        outstanding[s] <= '0;
      end else if (enqueue_hit[s]) begin
        incomplete[s] <= 1'b1;
        ended[s] <= 1'b0;
        error_flag[s] <= 1'b0;
        outstanding[s] <= '0;
      end else begin
        if (complete[s]) begin
          incomplete[s] <= 1'b0;
        end
        if (end_hit[s]) begin
          ended[s] <= 1'b1;
        end
        error_flag[s] <= error_flag[s] | end_error[s] | done_error[s];
        outstanding[s] <= outstanding[s] + {5'd0, handshake_hit[s]} - {5'd0, done_hit[s]};
      end
    end
  end

  // COMMAND FIELDS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (enqueue_hit[s]) begin
        direction[s] <= enqueue_data[0];
        fence[s] <= enqueue_data[2];
        barrier[s] <= enqueue_data[3];
        group[s] <= enqueue_data[8:4];
      end
    end
  end

  // FREE SET
  // A slot is released and counted out of its group at one edge, two cycles after it completes.
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      retiring <= '0;
      releasing <= '0;
    end else begin
      free <= (free & ~allocate_hit) | releasing;
      retiring <= complete;
      releasing <= retiring;
    end
  end

  // ALLOCATION
  // The lowest free slot is found in eight groups of eight to keep the encoder shallow.
  logic [7:0] group_any;
  logic [2:0] group_first [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free[8*g +: 8];
      group_first[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (free[8*g + b]) begin
          group_first[g] = 3'(b);
        end
      end
    end
    allocate_ready = |group_any;
    allocate_slot = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        allocate_slot = {3'(g), group_first[g]};
      end
    end
  end

  // RETIREMENT
  // Events are 0 and 1 for the context ends, 2 and 3 for the transfer completions. A completion that meets
  // the end of its own slot in one cycle is counted by the end only.
  logic [3:0] event_valid;
  logic [5:0] event_slot [4];
  logic [3:0] owner;
  logic [4:0] owner_group [4];
  logic [3:0] owner_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
    end else begin
      event_valid <= {xfer_done, ctx_end_valid};
    end
    event_slot[0] <= ctx_end_slot[0];
    event_slot[1] <= ctx_end_slot[1];
    event_slot[2] <= xfer_done_qslot[0];
    event_slot[3] <= xfer_done_qslot[1];
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      owner[e] = event_valid[e] && retiring[event_slot[e]];
      owner_group[e] = group[event_slot[e]];
      owner_error[e] = error_flag[event_slot[e]];
    end
    for (int e = 2; e < 4; e++) begin
      for (int c = 0; c < 2; c++) begin
        if (event_valid[c] && event_slot[c] == event_slot[e]) begin
          owner[e] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= '0;
    end else begin
      retire_valid <= owner;
    end
    retire_group <= owner_group;
    retire_error <= owner_error;
  end

  // The slots released in a cycle are exactly those counted out by retire_valid.
  logic [2:0] release_count;

  always_comb begin
    release_count = '0;
    for (int e = 0; e < 4; e++) begin
      release_count = release_count + {2'd0, retire_valid[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 7'd64;
    end else begin
      free_count <= free_count - {6'd0, allocate_take} + {4'd0, release_count};
    end
  end

  // AGE LISTS
  // The push waits one cycle so that the ordering rows of the new slot are settled before it can be a head.
  logic       push_valid;
  logic       push_direction;
  logic [5:0] push_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= enqueue_valid;
    end
    push_direction <= enqueue_data[0];
    push_slot <= enqueue_slot;
  end

  for (genvar d = 0; d < 2; d++) begin : lists
    mfc_age_list list (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .push         (push_valid && push_direction == 1'(d)),
      .push_slot    (push_slot),
      .pop          (head_take[d]),
      .head_present (head_present[d]),
      .head_slot    (head_slot[d])
    );
  end

  // COMMAND MACROS
  logic       read_enable;
  logic [5:0] read_slot;

  assign read_enable = |head_take;
  assign read_slot = head_take[1] ? head_slot[1] : head_slot[0];

  mfc_rf_64x64 words_low (
    .clk       (clk),
    .wen       (enqueue_valid),
    .waddr     (enqueue_slot),
    .wdata     (enqueue_data[63:0]),
    .ren       (read_enable),
    .raddr     (read_slot),
    .rdata     (qrd_data[63:0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  mfc_rf_64x64 words_high (
    .clk       (clk),
    .wen       (enqueue_valid),
    .waddr     (enqueue_slot),
    .wdata     (enqueue_data[127:64]),
    .ren       (read_enable),
    .raddr     (read_slot),
    .rdata     (qrd_data[127:64]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      qrd_valid <= 1'b0;
    end else begin
      qrd_valid <= read_enable;
    end
    qrd_dir <= head_take[1];
    qrd_slot <= read_slot;
  end

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic        checks_armed = 1'b0;
  logic [63:0] event_covered;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      event_covered[s] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (event_valid[e] && event_slot[e] == 6'(s)) begin
          event_covered[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && !rst) begin
      for (int s = 0; s < 64; s++) begin
        // a slot completes once between enqueue and release
        assert (!complete[s] || (!retiring[s] && !releasing[s] && !free[s]));
        // events name only live slots of their own direction
        assert (!handshake_hit[s] || (incomplete[s] && !ended[s]));
        assert (!done_hit[s] || incomplete[s]);
        assert (!end_hit[s] || (incomplete[s] && !ended[s]));
        // the outstanding count never goes below zero
        assert (!(done_hit[s] && !handshake_hit[s]) || outstanding[s] != 6'd0);
        // every retiring slot is claimed by an event
        assert (!retiring[s] || event_covered[s]);
        assert (!enqueue_hit[s] || free[s] == 1'b0);
        assert (!allocate_hit[s] || free[s]);
      end
      for (int d = 0; d < 2; d++) begin
        assert (!(xfer_valid[d] && xfer_ready[d]) || direction[xfer_qslot[d]] == 1'(d));
        assert (!xfer_done[d] || direction[xfer_done_qslot[d]] == 1'(d));
        assert (!ctx_end_valid[d] || direction[ctx_end_slot[d]] == 1'(d));
      end
      assert (!(head_take[0] && head_take[1]));
      assert (free_count == 7'($countones(free)));
    end
  end

endmodule
