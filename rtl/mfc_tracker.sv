// Transfer slots of one direction, from the request until the transfer completes.
module mfc_tracker
  import mfc_pkg::*;
#(
  parameter bit GATED_FIELDS = 1'b1  // the put side reads only qslot, too few flops for a gate
) (

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ALLOCATION
  output logic        alloc_ready,                   // alloc_slot holds a free slot
  output logic [5:0]  alloc_slot,
  input  logic        alloc,
  input  logic [5:0]  alloc_qslot,
  input  logic [6:0]  alloc_addr,                    // byte address within the 128-byte block
  input  logic [7:0]  alloc_len,
  input  logic [17:0] alloc_lsa,
  output logic        fill,                          // fields of the slot taken last cycle are valid
  output logic [5:0]  fill_slot,
  output logic [2:0]  new_first,
  output logic [2:0]  new_last,
  output logic [3:0]  new_start,
  output logic [3:0]  new_end,
  output logic [13:0] new_base,                      // local-store line of beat 0

  // SLOT STATE
  output logic [TRACKER_SLOTS-1:0] busy,
  // each slot on its own gated clocks
  /* verilator lint_off MULTIDRIVEN */
  output logic [13:0] slot_base [TRACKER_SLOTS],
  output logic [2:0]  slot_first [TRACKER_SLOTS],
  output logic [2:0]  slot_last [TRACKER_SLOTS],
  output logic [3:0]  slot_start [TRACKER_SLOTS],
  output logic [3:0]  slot_end [TRACKER_SLOTS],
  output logic [7:0]  slot_done [TRACKER_SLOTS],
  /* verilator lint_on MULTIDRIVEN */

  // BEATS
  input  logic        beat_valid,
  input  logic [5:0]  beat_slot,
  input  logic [2:0]  beat_index,
  input  logic        beat_err,

  // COMPLETION
  input  logic        complete,
  input  logic [5:0]  complete_slot,
  input  logic        complete_err,
  output logic        xfer_done,
  output logic [5:0]  xfer_done_qslot,
  output logic        xfer_done_err,

  // TRANSLATION AGE
  input  logic        tlb_inval,
  output logic        old_clear,

  output logic [5:0]  free_slots
);

  localparam int SLOTS = TRACKER_SLOTS;

  // each slot on its own gated clocks
  /* verilator lint_off MULTIDRIVEN */
  logic [0:SLOTS-1][5:0]       qslot;
  logic [SLOTS-1:0] slot_err;
  /* verilator lint_on MULTIDRIVEN */
  logic [5:0]       fill_qslot;
  logic [SLOTS-1:0] old;
  logic [6:0]       end_offset;

  logic [SLOTS-1:0] free_now;
  logic [SLOTS-1:0] free_after;
  logic             first_found;
  logic [5:0]       first_free;
  logic             second_found;
  logic [5:0]       second_free;

  // NEW TRANSFER
  // The fields are registered at the allocation and written to the slot tables in the next
  // cycle, to keep the dispatch register, the arithmetic and the table fanout in separate cycles.
  assign end_offset = 7'({1'b0, alloc_addr} + alloc_len - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 1'b0;
    end else begin
      fill <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= alloc_slot;
    fill_qslot <= alloc_qslot;
    new_first <= alloc_addr[6:4];
    new_last <= end_offset[6:4];
    new_start <= alloc_addr[3:0];
    new_end <= end_offset[3:0];
    new_base <= alloc_lsa[17:4] - 14'(alloc_addr[6:4]);
  end

  // FREE SLOT PICK
  // Both candidates come from registered state, so a freed slot is offered one cycle after it is freed.
  always_comb begin
    free_now = ~busy;
    free_after = free_now;
    free_after[alloc_slot] = 1'b0;
  end

  mfc_find_first #(.WIDTH(SLOTS)) first_pick (
    .vector (free_now),
    .found  (first_found),
    .index  (first_free)
  );

  mfc_find_first #(.WIDTH(SLOTS)) second_pick (
    .vector (free_after),
    .found  (second_found),
    .index  (second_free)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready <= 1'b0;
      alloc_slot <= '0;
    end else if (alloc) begin
      alloc_ready <= second_found;
      alloc_slot <= second_free;
    end else begin
      alloc_ready <= first_found;
      alloc_slot <= first_free;
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      old <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc && alloc_slot == 6'(s)) begin
          busy[s] <= 1'b1;
          old[s] <= tlb_inval;
        end else if (complete && complete_slot == 6'(s)) begin
          busy[s] <= 1'b0;
          old[s] <= 1'b0;
        end else if (tlb_inval && busy[s]) begin
          old[s] <= 1'b1;
        end
      end
    end
  end

  // SLOT TABLES
  // Done and error bits clear with the allocation, the fields follow one cycle later. The fields
  // and the done bits have separate gates, because a beat must not reload a slot's fields.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic fields_load;
    logic fields_clk;
    logic done_clear;
    logic done_load;
    logic done_clk;

    assign fields_load = fill && fill_slot == 6'(s);

    if (GATED_FIELDS) begin : g_gated
      mfc_clock_gate u_fields_gate (
        .clk        (clk),
        .enable     (fields_load),
        .test_enable(scan_en),
        .gated_clk  (fields_clk)
      );
    end else begin : g_free
      assign fields_clk = clk;
    end

    always_ff @(posedge fields_clk) begin
      if (GATED_FIELDS || fields_load) begin
        qslot[s] <= fill_qslot;
        slot_base[s] <= new_base;
        slot_first[s] <= new_first;
        slot_last[s] <= new_last;
        slot_start[s] <= new_start;
        slot_end[s] <= new_end;
      end
    end

    // The done bits are reset as well, because the drain reads every slot that holds a done beat.
    assign done_clear = rst || (alloc && alloc_slot == 6'(s));
    assign done_load = done_clear || (beat_valid && beat_slot == 6'(s));

    mfc_clock_gate u_done_gate (
      .clk        (clk),
      .enable     (done_load),
      .test_enable(scan_en),
      .gated_clk  (done_clk)
    );

    always_ff @(posedge done_clk) begin
      if (done_clear) begin
        slot_done[s] <= '0;
        slot_err[s] <= 1'b0;
      end else begin
        slot_done[s][beat_index] <= 1'b1;
        slot_err[s] <= slot_err[s] | beat_err;
      end
    end
  end

  assign old_clear = ~|old;

  // complete arrives late from the acknowledgement lookup, so it only selects a step formed ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= 6'(SLOTS);
    end else if (complete && !alloc) begin
      free_slots <= free_slots + 6'd1;
    end else if (alloc && !complete) begin
      free_slots <= free_slots - 6'd1;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_done <= 1'b0;
    end else begin
      xfer_done <= complete;
    end
  end

  always_ff @(posedge clk) begin
    xfer_done_qslot <= qslot[complete_slot];
    xfer_done_err <= slot_err[complete_slot] | complete_err;
  end

  // The get path's output queue is not reset, so its head slot can lie past the last slot until the
  // first transfer drains. Both reads are then dropped, because xfer_done stays low.
  mfc_index_check #(.ENTRIES(SLOTS)) u_check_complete_slot (.clk, .rst, .enable(complete), .index(complete_slot));

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && !rst) begin
      if (alloc) begin
        assert (alloc_ready && !busy[alloc_slot]);
        assert (alloc_lsa[3:0] == alloc_addr[3:0]);
      end
      if (complete) begin
        assert (complete_slot < 6'(SLOTS) && busy[complete_slot]);
        assert (!(fill && fill_slot == complete_slot));
      end
      if (beat_valid) begin
        assert (busy[beat_slot] && !slot_done[beat_slot][beat_index]);
      end
      assert (free_slots <= 6'(SLOTS));
    end
  end

endmodule
