// Get data from the fabric through the get staging banks to the local-store write port.
module mfc_get_path
  import mfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  bist_cmd_t   bist,
  output logic [1:0]  bist_fail,

  // FABRIC RETURNS
  input  logic        fab_rsp_valid,
  input  logic [6:0]  fab_rsp_tag,
  input  logic [2:0]  fab_rsp_beat,
  input  logic [127:0] fab_rsp_data,
  input  logic        fab_rsp_err,
  input  logic        link_seen,

  // LOCAL-STORE WRITE PORT
  output logic        ls_wr_valid,
  input  logic        ls_wr_ready,
  output logic [13:0] ls_wr_addr,
  output logic [127:0] ls_wr_data,
  output logic [15:0] ls_wr_mask,

  // TRACKER
  input  logic        alloc,
  input  logic [5:0]  alloc_slot,
  input  logic        fill,
  input  logic [5:0]  fill_slot,
  input  logic [TRACKER_SLOTS-1:0] busy,
  input  logic [13:0] slot_base [TRACKER_SLOTS],
  input  logic [2:0]  slot_first [TRACKER_SLOTS],
  input  logic [2:0]  slot_last [TRACKER_SLOTS],
  input  logic [3:0]  slot_start [TRACKER_SLOTS],
  input  logic [3:0]  slot_end [TRACKER_SLOTS],
  input  logic [7:0]  slot_done [TRACKER_SLOTS],
  output logic        beat_valid,
  output logic [5:0]  beat_slot,
  output logic [2:0]  beat_index,
  output logic        beat_err,
  output logic        complete,
  output logic [5:0]  complete_slot,

  output logic        return_error
);

  localparam int SLOTS = TRACKER_SLOTS;
  localparam int DEPTH = 5;                            // output queue, head drives ls_wr_*

  typedef struct packed {
    logic [13:0]  line;
    logic [15:0]  mask;
    logic [127:0] data;
    logic         bad;
    logic [5:0]   slot;
    logic         last;
  } drain_t;

  function automatic logic [7:0] beat_range(input logic [2:0] first, input logic [2:0] last);
    for (int b = 0; b < 8; b++) begin
      beat_range[b] = (3'(b) >= first) && (3'(b) <= last);
    end
  endfunction

  function automatic logic [15:0] byte_mask(input logic [2:0] beat, input logic [2:0] first,
                                            input logic [2:0] last, input logic [3:0] start,
                                            input logic [3:0] stop);
    byte_mask = 16'hFFFF;
    if (beat == first) begin
      byte_mask = byte_mask & (16'hFFFF << start);
    end
    if (beat == last) begin
      byte_mask = byte_mask & (16'hFFFF >> (4'd15 - stop));
    end
  endfunction

  // EAST INPUT REGISTERS
  logic         rsp_valid;
  logic [6:0]   rsp_tag;
  logic [2:0]   rsp_beat;
  logic [127:0] rsp_data;
  logic         rsp_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= fab_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= fab_rsp_tag;
    rsp_beat <= fab_rsp_beat;
    rsp_data <= fab_rsp_data;
    rsp_err <= fab_rsp_err;
  end

  // RETURN CHECK
  logic       rsp_known;
  logic [5:0] rsp_slot;
  logic [7:0] rsp_expected;
  logic       rsp_accept;

  assign rsp_known = !rsp_tag[6] && rsp_tag[5:0] < 6'(SLOTS);
  assign rsp_slot = rsp_known ? rsp_tag[5:0] : 6'd0;
  assign rsp_expected = beat_range(slot_first[rsp_slot], slot_last[rsp_slot]);
  // The table of a slot taken last cycle is written only now, and its request has not left yet.
  assign rsp_accept = rsp_valid && link_seen && rsp_known && busy[rsp_slot]
                      && !(fill && fill_slot == rsp_slot)
                      && rsp_expected[rsp_beat] && !slot_done[rsp_slot][rsp_beat];

  mfc_index_check #(.ENTRIES(SLOTS)) u_check_rsp_slot (.clk, .rst, .enable(1'b1), .index(rsp_slot));

  always_ff @(posedge clk) begin
    if (rst) begin
      return_error <= 1'b0;
    end else begin
      return_error <= rsp_valid && link_seen && !rsp_accept;
    end
  end

  assign beat_valid = rsp_accept;
  assign beat_slot = rsp_slot;
  assign beat_index = rsp_beat;
  assign beat_err = rsp_err;

  // WRITE REGISTER
  logic         write_valid;
  logic [5:0]   write_slot;
  logic [2:0]   write_beat;
  drain_t       write_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rsp_accept;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= rsp_slot;
    write_beat <= rsp_beat;
    write_entry.line <= slot_base[rsp_slot] + 14'(rsp_beat);
    write_entry.mask <= byte_mask(rsp_beat, slot_first[rsp_slot], slot_last[rsp_slot],
                                  slot_start[rsp_slot], slot_end[rsp_slot]);
    write_entry.data <= rsp_data;
    write_entry.bad <= rsp_err;
    write_entry.slot <= rsp_slot;
    write_entry.last <= 1'b0;
  end

  // BEAT STATE
  // beats sent toward the local store, and beats returned with an error, each slot on its own
  // gated clocks
  /* verilator lint_off MULTIDRIVEN */
  logic [0:SLOTS-1][7:0] launched;
  logic [0:SLOTS-1][7:0] bad;
  /* verilator lint_on MULTIDRIVEN */

  // DRAIN CHOICE
  logic        drain_valid;
  logic [5:0]  drain_slot;
  logic [7:0]  drain_pending;
  logic [7:0]  readable;
  logic [2:0]  read_beat;
  logic        read_go;
  logic        forward_go;
  logic [2:0]  queue_count;
  logic        drain_load;
  logic        fetch;
  logic        read_pending;
  logic        room;
  logic        read_last;
  logic        forward_last;
  logic [3:0]  entries;

  assign drain_pending = slot_done[drain_slot] & ~launched[drain_slot];

  mfc_index_check #(.ENTRIES(SLOTS)) u_check_drain_slot (.clk, .rst, .enable(1'b1), .index(drain_slot));

  // A read chosen now uses its bank in the next cycle, when the beat of the return register is
  // written. Its bank is masked on rsp_valid rather than rsp_accept to keep the return check off
  // this path.
  always_comb begin
    readable = drain_valid ? drain_pending : 8'h00;
    if (rsp_valid) begin
      readable = readable & (rsp_beat[0] ? 8'b0101_0101 : 8'b1010_1010);
    end
    read_beat = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (readable[b]) begin
        read_beat = 3'(b);
      end
    end
  end

  // Launch only while the queue can hold every beat in flight, because no stage ahead of it can wait.
  // A forward goes before a read, but waits while a read is in flight so that a transfer's last
  // beat cannot pass an earlier one.
  assign entries = 4'(queue_count) + 4'(drain_load) + 4'(read_pending) + 4'(fetch);
  assign room = entries <= 4'(DEPTH - 1);
  assign forward_go = room && write_valid && !fetch && !read_pending;
  assign read_go = room && !forward_go && |readable;

  assign read_last = (launched[drain_slot] | (8'd1 << read_beat))
                     == beat_range(slot_first[drain_slot], slot_last[drain_slot]);
  assign forward_last = (launched[write_slot] | (8'd1 << write_beat))
                        == beat_range(slot_first[write_slot], slot_last[write_slot]);

  mfc_index_check #(.ENTRIES(SLOTS)) u_check_write_slot (.clk, .rst, .enable(1'b1), .index(write_slot));

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_alloc;
    logic read_hit;
    logic forward_hit;
    logic launched_clk;
    logic error_hit;
    logic bad_clk;

    assign slot_alloc = alloc && alloc_slot == 6'(s);
    assign read_hit = read_go && drain_slot == 6'(s);
    assign forward_hit = forward_go && write_slot == 6'(s);
    assign error_hit = rsp_accept && rsp_err && rsp_slot == 6'(s);

    mfc_clock_gate u_launched_gate (
      .clk        (clk),
      .enable     (slot_alloc || read_hit || forward_hit),
      .test_enable(scan_en),
      .gated_clk  (launched_clk)
    );

    always_ff @(posedge launched_clk) begin
      if (slot_alloc) begin
        launched[s] <= '0;
      end else begin
        if (read_hit) begin
          launched[s][read_beat] <= 1'b1;
        end
        if (forward_hit) begin
          launched[s][write_beat] <= 1'b1;
        end
      end
    end

    mfc_clock_gate u_bad_gate (
      .clk        (clk),
      .enable     (slot_alloc || error_hit),
      .test_enable(scan_en),
      .gated_clk  (bad_clk)
    );

    always_ff @(posedge bad_clk) begin
      if (slot_alloc) begin
        bad[s] <= '0;
      end else begin
        bad[s][rsp_beat] <= 1'b1;
      end
    end
  end

  // Drain slot for the next cycle. The slot emptied by this read is skipped.
  logic [SLOTS-1:0] nonempty;
  logic [SLOTS-1:0] nonempty_other;
  logic             first_found;
  logic [5:0]       first_slot;
  logic             other_found;
  logic [5:0]       other_slot;
  logic             drain_emptied;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      nonempty[s] = |(slot_done[s] & ~launched[s]);
    end
    nonempty_other = nonempty;
    nonempty_other[drain_slot] = 1'b0;
  end

  assign drain_emptied = read_go && (drain_pending & ~(8'd1 << read_beat)) == 8'h00;

  mfc_find_first #(.WIDTH(SLOTS)) first_drain (
    .vector (nonempty),
    .found  (first_found),
    .index  (first_slot)
  );

  mfc_find_first #(.WIDTH(SLOTS)) other_drain (
    .vector (nonempty_other),
    .found  (other_found),
    .index  (other_slot)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_slot <= '0;
    end else if (drain_emptied) begin
      drain_valid <= other_found;
      drain_slot <= other_slot;
    end else begin
      drain_valid <= first_found;
      drain_slot <= first_slot;
    end
  end

  // STAGING BANKS
  // The macro inputs come straight from registers. Every accepted beat is written from the
  // write register, forwarded or not, because the forward is decided only in that cycle.
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [1:0]   bank_write_next;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_rdata [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_write_next[k] = rsp_accept && rsp_beat[0] == 1'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        bank_we[k] <= bank_write_next[k];
        bank_ce[k] <= bank_write_next[k] || (read_go && read_beat[0] == 1'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      bank_addr[k] <= (rsp_valid && rsp_beat[0] == 1'(k)) ? {rsp_slot, rsp_beat[2:1]}
                                                          : {drain_slot, read_beat[2:1]};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    mfc_ram_256x128 bank (
      .clk       (clk),
      .ce        (bank_ce[k]),
      .we        (bank_we[k]),
      .addr      (bank_addr[k]),
      .wdata     (write_entry.data),
      .rdata     (bank_rdata[k]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .bist      (bist),
      .bist_fail (bist_fail[k])
    );
  end

  // READ TAG
  // fetch is the cycle of the bank access, read_pending the cycle of its data
  logic [5:0] fetch_slot;
  logic [2:0] fetch_index;
  logic       fetch_bad;
  logic       fetch_last;
  logic [5:0] read_slot;
  logic [2:0] read_index;
  logic       read_bad;
  logic       read_is_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      fetch <= read_go;
      read_pending <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= drain_slot;
    fetch_index <= read_beat;
    fetch_bad <= bad[drain_slot][read_beat];
    fetch_last <= read_last;
    read_slot <= fetch_slot;
    read_index <= fetch_index;
    read_bad <= fetch_bad;
    read_is_last <= fetch_last;
  end

  // DRAIN REGISTER
  drain_t drain_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_load <= 1'b0;
    end else begin
      drain_load <= forward_go || read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_go) begin
      drain_entry <= write_entry;
      drain_entry.last <= forward_last;
    end else begin
      drain_entry.line <= slot_base[read_slot] + 14'(read_index);
      drain_entry.mask <= byte_mask(read_index, slot_first[read_slot], slot_last[read_slot],
                                    slot_start[read_slot], slot_end[read_slot]);
      drain_entry.data <= bank_rdata[read_index[0]];
      drain_entry.bad <= read_bad;
      drain_entry.slot <= read_slot;
      drain_entry.last <= read_is_last;
    end
  end

  mfc_index_check #(.ENTRIES(SLOTS)) u_check_read_slot (.clk, .rst, .enable(1'b1), .index(read_slot));

  // OUTPUT QUEUE
  // Only ls_wr_ready selects between holding and shifting here, so the pin sees little logic.
  logic [DEPTH-1:0] queue_valid;
  /* verilator lint_off MULTIDRIVEN */
  drain_t [0:DEPTH-1] queue;                     // each entry on its own gated clock
  /* verilator lint_on MULTIDRIVEN */
  logic [DEPTH-1:0] queue_valid_next;
  logic [DEPTH-1:0] queue_load;
  drain_t           queue_next [DEPTH];                // value of an entry that loads
  logic             accept;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] valid_below;
  logic [DEPTH-1:0] load_hold;                         // free entry for the drain register, no shift
  logic [DEPTH-1:0] load_shift;                        // the same after a shift

  assign accept = queue_valid[0] && (queue[0].bad || ls_wr_ready);

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_count = queue_count + 3'(queue_valid[i]);
    end
  end

  // The valid entries are contiguous from the head, so the free entry is found from neighbouring
  // valid bits rather than from the count.
  assign valid_above = {1'b0, queue_valid[DEPTH-1:1]};
  assign valid_below = {queue_valid[DEPTH-2:0], 1'b1};
  assign load_hold = {DEPTH{drain_load}} & ~queue_valid & valid_below;
  assign load_shift = {DEPTH{drain_load}} & queue_valid & ~valid_above;

  // Every entry below the tail loads on a shift, valid or not. The tail shifts in only itself, so
  // it loads just when it takes the drain register.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accept) begin
        queue_valid_next[i] = valid_above[i] || load_shift[i];
      end else begin
        queue_valid_next[i] = queue_valid[i] || load_hold[i];
      end
    end
    for (int i = 0; i < DEPTH - 1; i++) begin
      queue_load[i] = accept || load_hold[i];
      queue_next[i] = (accept && !load_shift[i]) ? queue[i+1] : drain_entry;
    end
    queue_load[DEPTH-1] = accept ? load_shift[DEPTH-1] : load_hold[DEPTH-1];
    queue_next[DEPTH-1] = drain_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      ls_wr_valid <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      ls_wr_valid <= queue_valid_next[0] && !(queue_load[0] ? queue_next[0].bad : queue[0].bad);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic queue_clk;

    mfc_clock_gate u_queue_gate (
      .clk        (clk),
      .enable     (queue_load[i]),
      .test_enable(scan_en),
      .gated_clk  (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue[i] <= queue_next[i];
    end
  end

  assign ls_wr_addr = queue[0].line;
  assign ls_wr_data = queue[0].data;
  assign ls_wr_mask = queue[0].mask;

  assign complete = accept && queue[0].last;
  assign complete_slot = queue[0].slot;

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && !rst) begin
      assert (!drain_load || accept || !queue_valid[DEPTH-1]);
      assert (!drain_load || $onehot(accept ? load_shift : load_hold));
      assert (!(read_go && forward_go));
      if (read_go) begin
        assert (busy[drain_slot] && !launched[drain_slot][read_beat]);
      end
      if (forward_go) begin
        assert (!launched[write_slot][write_beat]);
      end
      if (bank_we[0] && bank_we[1]) begin
        assert (1'b0);
      end
      for (int k = 0; k < 2; k++) begin
        if (bank_we[k]) begin
          assert (write_valid && write_beat[0] == 1'(k));
        end
      end
      if (fetch) begin
        assert (bank_ce[fetch_index[0]] && !bank_we[fetch_index[0]]);
      end
    end
  end

endmodule
