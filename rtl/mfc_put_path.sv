// Put data from the local-store read port through the put staging banks to the fabric.
module mfc_put_path
  import mfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  bist_cmd_t   bist,
  output logic [1:0]  bist_fail,

  // LOCAL-STORE READ PORT
  output logic        ls_rd_req_valid,
  input  logic        ls_rd_req_ready,
  output logic [13:0] ls_rd_req_addr,
  input  logic        ls_rd_rsp_valid,
  input  logic [127:0] ls_rd_rsp_data,

  // LIST READS
  input  logic        lrd_valid,
  output logic        lrd_ready,
  input  logic [13:0] lrd_addr,
  input  logic        lrd_urgent,
  output logic        lrd_rsp_valid,
  output logic [127:0] lrd_rsp_data,

  // FABRIC DATA AND ACKNOWLEDGEMENTS
  output logic        fab_wd_valid,
  output logic [6:0]  fab_wd_tag,
  output logic [2:0]  fab_wd_beat,
  output logic [127:0] fab_wd_data,
  output logic [15:0] fab_wd_strb,
  output logic        fab_wd_last,
  input  logic        fab_wd_credit,
  input  logic        fab_ack_valid,
  input  logic [6:0]  fab_ack_tag,
  input  logic        fab_ack_err,
  input  logic        link_seen,

  // TRACKER
  input  logic        alloc,
  input  logic [5:0]  alloc_slot,
  input  logic        fill,
  input  logic [5:0]  fill_slot,
  input  logic [2:0]  new_first,
  input  logic [2:0]  new_last,
  input  logic [3:0]  new_start,
  input  logic [3:0]  new_end,
  input  logic [13:0] new_base,
  output logic        room,
  input  logic        put_sent,
  input  logic [5:0]  put_sent_slot,
  input  logic [TRACKER_SLOTS-1:0] busy,
  input  logic [7:0]  slot_done [TRACKER_SLOTS],
  output logic        beat_valid,
  output logic [5:0]  beat_slot,
  output logic [2:0]  beat_index,
  output logic        complete,
  output logic [5:0]  complete_slot,
  output logic        complete_err,

  output logic        ack_error
);

  localparam int SLOTS = TRACKER_SLOTS;
  localparam int READS = 4;                            // transfers waiting for local-store reads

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

  // READ QUEUE
  // Each entry is written from its own block under its own gated clock, which the linter would
  // report as multiple drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [0:READS-1][5:0]  queue_slot;
  logic [0:READS-1][13:0] queue_base;
  logic [0:READS-1][2:0]  queue_first;
  logic [0:READS-1][2:0]  queue_last;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        read_started;
  logic [2:0]  read_next;
  logic [2:0]  issue_beat;
  logic        put_want;
  logic        issue_put;
  logic        issue_done;

  // A transfer taken last cycle is entered only now, so it holds its place already.
  assign room = queue_count != 3'(READS) && !(fill && queue_count == 3'(READS - 1));
  assign put_want = queue_count != 3'd0;
  assign issue_beat = read_started ? read_next : queue_first[queue_head];
  assign issue_done = issue_put && issue_beat == queue_last[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      read_started <= 1'b0;
    end else begin
      if (fill) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (issue_done) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(fill) - 3'(issue_done);
      if (issue_done) begin
        read_started <= 1'b0;
      end else if (issue_put) begin
        read_started <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < READS; i++) begin : g_queue_entry
    logic queue_entry_clk;

    mfc_clock_gate u_queue_entry_gate (
      .clk        (clk),
      .enable     (fill && queue_tail == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (queue_entry_clk)
    );

    always_ff @(posedge queue_entry_clk) begin
      queue_slot[i] <= fill_slot;
      queue_base[i] <= new_base;
      queue_first[i] <= new_first;
      queue_last[i] <= new_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_put) begin
      read_next <= issue_beat + 3'd1;
    end
  end

  // READ PORT
  // The request register has a one-entry skid, so ls_rd_req_ready only enables registers.
  logic        push_ok;
  logic        lrd_take;
  logic        push;
  logic [13:0] push_addr;
  logic        request_list;
  logic [5:0]  request_slot;
  logic [2:0]  request_beat;
  logic        skid_valid;
  logic [13:0] skid_addr;
  logic        skid_list;
  logic [5:0]  skid_slot;
  logic [2:0]  skid_beat;
  logic        skid_clk;
  logic        read_handshake;

  assign push_ok = !skid_valid;
  assign lrd_ready = push_ok && (lrd_urgent || !put_want);
  assign lrd_take = lrd_valid && lrd_ready;
  assign issue_put = put_want && push_ok && !lrd_take;
  assign push = lrd_take || issue_put;
  assign push_addr = lrd_take ? lrd_addr : queue_base[queue_head] + 14'(issue_beat);
  assign read_handshake = ls_rd_req_valid && ls_rd_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ls_rd_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!ls_rd_req_valid || ls_rd_req_ready) begin
      ls_rd_req_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ls_rd_req_valid || ls_rd_req_ready) begin
      if (skid_valid) begin
        ls_rd_req_addr <= skid_addr;
        request_list <= skid_list;
        request_slot <= skid_slot;
        request_beat <= skid_beat;
      end else begin
        ls_rd_req_addr <= push_addr;
        request_list <= lrd_take;
        request_slot <= queue_slot[queue_head];
        request_beat <= issue_beat;
      end
    end
  end

  // The skid enable takes ls_rd_req_ready straight from its port, because the skid must load in
  // the cycle of the stall.
  mfc_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (ls_rd_req_valid && !ls_rd_req_ready && push),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= push_addr;
    skid_list <= lrd_take;
    skid_slot <= queue_slot[queue_head];
    skid_beat <= issue_beat;
  end

  // RESPONSE TAGS
  // The tags are reset, so a response owed from before a reset finds no tag and is dropped.
  logic [2:0] tag_valid;
  logic [2:0] tag_list;
  logic [5:0] tag_slot [3];
  logic [2:0] tag_beat [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_handshake};
    end
  end

  always_ff @(posedge clk) begin
    tag_list <= {tag_list[1:0], request_list};
    tag_slot[0] <= request_slot;
    tag_beat[0] <= request_beat;
    for (int i = 1; i < 3; i++) begin
      tag_slot[i] <= tag_slot[i-1];
      tag_beat[i] <= tag_beat[i-1];
    end
  end

  // WEST INPUT REGISTERS
  logic         rsp_valid;
  logic [127:0] rsp_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= ls_rd_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= ls_rd_rsp_data;
  end

  assign lrd_rsp_valid = rsp_valid && tag_valid[2] && tag_list[2];
  assign lrd_rsp_data = rsp_data;

  // WRITE REGISTER
  logic         write_next;
  logic         write_valid;
  logic [5:0]   write_slot;
  logic [2:0]   write_beat;
  logic [127:0] write_data;

  assign write_next = rsp_valid && tag_valid[2] && !tag_list[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= tag_slot[2];
    write_beat <= tag_beat[2];
    write_data <= rsp_data;
  end

  // SEND ORDER
  // Written per entry like the read queue
  /* verilator lint_off MULTIDRIVEN */
  logic [0:SLOTS-1][5:0]  order_slot;
  logic [0:SLOTS-1][2:0]  order_first;
  logic [0:SLOTS-1][2:0]  order_last;
  logic [0:SLOTS-1][3:0]  order_start;
  logic [0:SLOTS-1][3:0]  order_end;
  /* verilator lint_on MULTIDRIVEN */
  logic [5:0]  order_head;
  logic [5:0]  order_tail;
  logic [5:0]  order_count;

  logic        current_valid;
  logic [5:0]  current_slot;
  logic [2:0]  current_beat;
  logic [2:0]  current_first;
  logic [2:0]  current_last;
  logic [3:0]  current_start;
  logic [3:0]  current_end;
  logic        current_load;
  logic        current_finish;
  logic        current_clk;

  logic [SLOTS-1:0] requested;
  logic [SLOTS-1:0] sent;

  function automatic logic [5:0] order_step(input logic [5:0] pointer);
    order_step = (pointer == 6'(SLOTS - 1)) ? 6'd0 : pointer + 6'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (fill) begin
        order_tail <= order_step(order_tail);
      end
      if (current_load) begin
        order_head <= order_step(order_head);
      end
      order_count <= order_count + 6'(fill) - 6'(current_load);
    end
  end

  // A tail past the last slot matches no entry and writes nothing.
  for (genvar i = 0; i < SLOTS; i++) begin : g_order_entry
    logic order_entry_clk;

    mfc_clock_gate u_order_entry_gate (
      .clk        (clk),
      .enable     (fill && order_tail == 6'(i)),
      .test_enable(scan_en),
      .gated_clk  (order_entry_clk)
    );

    always_ff @(posedge order_entry_clk) begin
      order_slot[i] <= fill_slot;
      order_first[i] <= new_first;
      order_last[i] <= new_last;
      order_start[i] <= new_start;
      order_end[i] <= new_end;
    end
  end

  // SEND CHOICE
  logic        credit_in;
  logic        credit_new;
  logic [7:0]  credits;
  logic        send_ok;
  logic        forward_hit;
  logic        forward_go;
  logic        read_go;
  logic        launch;
  logic        fetch;
  logic        read_pending;
  logic [15:0] launch_strb;
  logic        launch_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= fab_wd_credit;
    end
  end

  assign credit_new = credit_in && link_seen;

  // A read chosen now uses the bank in the next cycle, so it avoids the bank that the next beat
  // writes, and it may take the beat of the write register, which is in its bank by then.
  // Forwarding waits while a read is in flight to keep the beats in order.
  assign send_ok = current_valid && requested[current_slot] && (credits != 8'd0 || credit_new);
  assign forward_hit = write_valid && write_slot == current_slot && write_beat == current_beat;
  assign forward_go = send_ok && forward_hit && !fetch && !read_pending;
  assign read_go = send_ok && !forward_go
                   && (slot_done[current_slot][current_beat] || forward_hit)
                   && !(write_next && tag_beat[2][0] == current_beat[0]);

  // current_slot is not reset, so before the first transfer it can lie past the last slot. Both reads
  // are then masked by current_valid.
  mfc_index_check #(.ENTRIES(SLOTS)) u_check_current_slot (.clk, .rst, .enable(current_valid), .index(current_slot));

  assign launch = forward_go || read_go;
  assign launch_strb = byte_mask(current_beat, current_first, current_last, current_start, current_end);
  assign launch_last = current_beat == current_last;
  assign current_finish = launch && launch_last;
  assign current_load = (!current_valid || current_finish) && order_count != 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(credit_new) - 8'(launch);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (current_load) begin
      current_valid <= 1'b1;
    end else if (current_finish) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (current_load) begin
      current_beat <= order_first[order_head];
    end else if (launch) begin
      current_beat <= current_beat + 3'd1;
    end
  end

  // The gate takes current_load as it is, although it ends in the launch decision. A copy from a
  // cycle earlier would have to predict the launch, which depends on this cycle's inputs.
  mfc_clock_gate u_current_gate (
    .clk        (clk),
    .enable     (current_load),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_slot <= order_slot[order_head];
    current_first <= order_first[order_head];
    current_last <= order_last[order_head];
    current_start <= order_start[order_head];
    current_end <= order_end[order_head];
  end

  mfc_index_check #(.ENTRIES(SLOTS)) u_check_order_head (.clk, .rst, .enable(1'b1), .index(order_head));

  // Every beat is written to its bank, forwarded or not.
  assign beat_valid = write_valid;
  assign beat_slot = write_slot;
  assign beat_index = write_beat;

  // STAGING BANKS
  // The macro inputs come straight from registers, so the write and the read are set up a cycle ahead.
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [1:0]   bank_write_next;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_rdata [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_write_next[k] = write_next && tag_beat[2][0] == 1'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        bank_we[k] <= bank_write_next[k];
        bank_ce[k] <= bank_write_next[k] || (read_go && current_beat[0] == 1'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      bank_addr[k] <= bank_write_next[k] ? {tag_slot[2], tag_beat[2][2:1]}
                                         : {current_slot, current_beat[2:1]};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    mfc_ram_256x128 bank (
      .clk       (clk),
      .ce        (bank_ce[k]),
      .we        (bank_we[k]),
      .addr      (bank_addr[k]),
      .wdata     (write_data),
      .rdata     (bank_rdata[k]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .bist      (bist),
      .bist_fail (bist_fail[k])
    );
  end

  // READ TAG
  // fetch is the cycle of the bank access, read_pending the cycle of its data
  logic [5:0]  fetch_slot;
  logic [2:0]  fetch_index;
  logic [15:0] fetch_strb;
  logic        fetch_last;
  logic [5:0]  read_slot;
  logic [2:0]  read_index;
  logic [15:0] read_strb;
  logic        read_last;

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
    fetch_slot <= current_slot;
    fetch_index <= current_beat;
    fetch_strb <= launch_strb;
    fetch_last <= launch_last;
    read_slot <= fetch_slot;
    read_index <= fetch_index;
    read_strb <= fetch_strb;
    read_last <= fetch_last;
  end

  // DATA REGISTER
  logic         data_valid;
  logic [5:0]   data_slot;
  logic [2:0]   data_beat;
  logic [127:0] data_word;
  logic [15:0]  data_strb;
  logic         data_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= forward_go || read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_go) begin
      data_slot <= current_slot;
      data_beat <= current_beat;
      data_word <= write_data;
      data_strb <= launch_strb;
      data_last <= launch_last;
    end else begin
      data_slot <= read_slot;
      data_beat <= read_index;
      data_word <= bank_rdata[read_index[0]];
      data_strb <= read_strb;
      data_last <= read_last;
    end
  end

  // EAST OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_wd_valid <= 1'b0;
    end else begin
      fab_wd_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    fab_wd_tag <= {1'b1, data_slot};
    fab_wd_beat <= data_beat;
    fab_wd_data <= data_word;
    fab_wd_strb <= data_strb;
    fab_wd_last <= data_last;
  end

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      requested <= '0;
      sent <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (put_sent && put_sent_slot == 6'(s)) begin
          requested[s] <= 1'b1;
        end else if (alloc && alloc_slot == 6'(s)) begin
          requested[s] <= 1'b0;
        end
        if (alloc && alloc_slot == 6'(s)) begin
          sent[s] <= 1'b0;
        end else if (data_valid && data_last && data_slot == 6'(s)) begin
          sent[s] <= 1'b1;
        end
      end
    end
  end

  // ACKNOWLEDGEMENTS
  logic       ack_valid;
  logic [6:0] ack_tag;
  logic       ack_err;
  logic       ack_known;
  logic [5:0] ack_slot;
  logic       ack_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= fab_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag <= fab_ack_tag;
    ack_err <= fab_ack_err;
  end

  assign ack_known = ack_tag[6] && ack_tag[5:0] < 6'(SLOTS);
  assign ack_slot = ack_known ? ack_tag[5:0] : 6'd0;
  assign ack_accept = ack_valid && link_seen && ack_known && busy[ack_slot] && sent[ack_slot];

  mfc_index_check #(.ENTRIES(SLOTS)) u_check_ack_slot (.clk, .rst, .enable(1'b1), .index(ack_slot));

  assign complete = ack_accept;
  assign complete_slot = ack_slot;
  assign complete_err = ack_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_error <= 1'b0;
    end else begin
      ack_error <= ack_valid && link_seen && !ack_accept;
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
      assert (!(alloc && !room));
      assert (!(push && !push_ok));
      assert (!(fill && order_count == 6'(SLOTS)));
      assert (!(fill && queue_count == 3'(READS)));
      assert (!launch || credits != 8'd0 || credit_new);
      assert (credits != 8'hFF || !credit_new);
      assert (!(read_go && forward_go));
      assert (!tag_valid[2] || rsp_valid);
      if (write_valid) begin
        assert (busy[write_slot] && !slot_done[write_slot][write_beat]);
      end
      if (fetch) begin
        assert (bank_ce[fetch_index[0]] && !bank_we[fetch_index[0]]);
      end
      for (int k = 0; k < 2; k++) begin
        if (bank_we[k]) begin
          assert (write_valid && write_beat[0] == 1'(k));
        end
      end
      if (launch) begin
        assert (busy[current_slot]);
      end
    end
  end

endmodule
