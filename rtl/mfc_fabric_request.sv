// Fabric request channel, request credits and the link handshake.
module mfc_fabric_request (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // LINK
  output logic        fab_link_up,
  output logic        link_up,
  output logic        link_seen,                     // the link was up when the east inputs were sampled

  // TRANSFERS
  input  logic [1:0]  xfer_valid,
  output logic [1:0]  xfer_ready,
  input  logic [63:0] xfer_addr [2],
  input  logic [7:0]  xfer_len [2],
  input  logic [1:0]  slot_ready,
  input  logic [5:0]  slot_pick [2],
  input  logic        put_room,
  output logic [1:0]  xfer_take,

  // REQUEST CHANNEL
  output logic        fab_req_valid,
  output logic        fab_req_write,
  output logic [63:0] fab_req_addr,
  output logic [7:0]  fab_req_len,
  output logic [6:0]  fab_req_tag,
  input  logic        fab_req_credit,

  output logic        put_sent,
  output logic [5:0]  put_sent_slot
);

  logic [2:0]  link_count;
  logic        credit_in;
  logic        credit_new;
  logic [7:0]  credits;
  logic        can_send;

  logic [1:0]  pending;
  /* verilator lint_off MULTIDRIVEN */
  logic [0:1][63:0] pending_addr;                        // a gated clock per direction
  logic [0:1][7:0]  pending_len;
  logic [0:1][5:0]  pending_slot;
  /* verilator lint_on MULTIDRIVEN */
  logic        turn;                                   // direction served first when both wait

  logic [1:0]  leave;
  logic [1:0]  direct;
  logic [1:0]  room;
  logic        send;
  logic        send_dir;
  logic        send_pending;

  // LINK
  always_ff @(posedge clk) begin
    if (rst) begin
      link_count <= '0;
      fab_link_up <= 1'b0;
      link_seen <= 1'b0;
    end else begin
      link_seen <= fab_link_up;
      if (!fab_link_up) begin
        link_count <= link_count + 3'd1;
        fab_link_up <= link_count == 3'd5;
      end
    end
  end

  assign link_up = fab_link_up;

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= fab_req_credit;
    end
  end

  // A credit counts from the cycle after its input register, never in the cycle it arrives at the pin.
  assign credit_new = credit_in & link_seen;
  assign can_send = (credits != 8'd0) | credit_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(credit_new) - 8'(send);
    end
  end

  // CREDIT COVER
  // A transfer is taken only while the credits, the one returned in this cycle included, cover every
  // waiting request and each transfer taken in the cycle, so a waiting request never waits for a
  // credit and leaves within two cycles. That bounds how long a request taken before a TLB invalidate
  // can still appear on the pins. With one spare credit and transfers offered in both directions,
  // the direction whose turn it is is taken.
  logic [8:0] credits_held;
  logic [8:0] credits_owed;
  logic       spare_one;
  logic       spare_two;
  logic [1:0] offered;

  assign credits_held = {1'b0, credits} + 9'(credit_new);
  assign credits_owed = 9'(pending[0]) + 9'(pending[1]);
  assign spare_one = credits_held >= credits_owed + 9'd1;
  assign spare_two = credits_held >= credits_owed + 9'd2;

  // ARBITRATION
  // A waiting request goes before a new one, and the two directions alternate when both wait.
  always_comb begin
    room = {put_room, 1'b1};
    for (int d = 0; d < 2; d++) begin
      leave[d] = pending[d] & can_send & (!pending[1-d] | (turn == 1'(d)));
      offered[d] = xfer_valid[d] & slot_ready[d] & room[d] & (!pending[d] | leave[d]);
    end
    for (int d = 0; d < 2; d++) begin
      xfer_ready[d] = slot_ready[d] & room[d] & (!pending[d] | leave[d]) & spare_one
                      & (spare_two | !offered[1-d] | (turn == 1'(d)));
    end
    xfer_take = xfer_valid & xfer_ready;
    for (int d = 0; d < 2; d++) begin
      direct[d] = xfer_take[d] & !(|pending) & can_send & (!xfer_take[1-d] | (turn == 1'(d)));
    end
    send_pending = |leave;
    send = |leave | |direct;
    send_dir = send_pending ? leave[1] : direct[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      turn <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        pending[d] <= (pending[d] & !leave[d]) | (xfer_take[d] & !direct[d]);
      end
      if (send) begin
        turn <= !send_dir;
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : pending_request
    logic pending_request_clk;

    mfc_clock_gate u_pending_request_gate (
      .clk        (clk),
      .enable     (xfer_take[d] && !direct[d]),
      .test_enable(scan_en),
      .gated_clk  (pending_request_clk)
    );

    always_ff @(posedge pending_request_clk) begin
      pending_addr[d] <= xfer_addr[d];
      pending_len[d] <= xfer_len[d];
      pending_slot[d] <= slot_pick[d];
    end
  end

  // EAST OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_req_valid <= 1'b0;
    end else begin
      fab_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    fab_req_write <= send_dir;
    if (send_pending) begin
      fab_req_addr <= pending_addr[send_dir];
      fab_req_len <= pending_len[send_dir];
      fab_req_tag <= {send_dir, pending_slot[send_dir]};
    end else begin
      fab_req_addr <= xfer_addr[send_dir];
      fab_req_len <= xfer_len[send_dir];
      fab_req_tag <= {send_dir, slot_pick[send_dir]};
    end
  end

  assign put_sent = send & send_dir;
  assign put_sent_slot = send_pending ? pending_slot[1] : slot_pick[1];

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && !rst) begin
      assert (!send || credits != 8'd0 || credit_new);
      assert (credits != 8'hFF || !credit_new);
      assert (!(leave[0] && leave[1]));
      assert (!(direct[0] && direct[1]));
      assert (credits >= 8'(pending[0]) + 8'(pending[1]));
      assert (!(|pending) || send);
    end
  end

endmodule
