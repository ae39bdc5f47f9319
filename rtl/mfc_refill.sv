// TLB refill with one request outstanding on the refill port and install by read-modify-write.
module mfc_refill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // refill port
  output logic         rfl_link_up,
  output logic         rfl_req_valid,
  input  logic         rfl_req_ready,
  output logic [39:0]  rfl_req_vsid,
  output logic [15:0]  rfl_req_page,
  input  logic         rfl_rsp_valid,
  output logic         rfl_rsp_ready,
  input  logic [39:0]  rfl_rsp_vsid,
  input  logic [15:0]  rfl_rsp_page,
  input  logic [51:0]  rfl_rsp_rpn,
  input  logic [1:0]   rfl_rsp_perm,
  input  logic         rfl_rsp_fault,

  input  logic         inval,
  output logic         outstanding,

  // misses of the two contexts
  input  logic [1:0]   miss_request,
  input  logic [39:0]  miss_vsid [2],
  input  logic [15:0]  miss_page [2],
  output logic [1:0]   miss_grant,
  output logic         done,                 // one-cycle pulse as the refill unit goes idle
  output logic         done_fault,
  output logic         lookup_block,

  // TLB install port
  output logic [5:0]   install_set,
  output logic         tag_ce,
  output logic         tag_we,
  output logic         xlat_ce,
  output logic         xlat_we,
  output logic [255:0] install_wdata,
  input  logic [255:0] tag_rdata,
  input  logic [255:0] xlat_rdata,
  input  logic [3:0]   set_valid,
  input  logic [1:0]   set_pointer,
  output logic         way_install,
  output logic [1:0]   install_way
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    READ_TAGS,
    MERGE_TAGS,
    WRITE_TAGS,
    MERGE_XLAT,
    WRITE_XLAT
  } state_t;

  state_t state;
  state_t state_next;

  // LINK
  logic [3:0] link_wait;
  logic       link_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_wait <= '0;
      link_early <= 1'b0;
      rfl_link_up <= 1'b0;
    end else begin
      link_wait <= {link_wait[2:0], 1'b1};
      link_early <= link_wait[3];
      rfl_link_up <= link_early;
    end
  end

  // RESPONSE EDGE REGISTERS
  logic        response_valid;
  logic        response_ready;
  logic [39:0] response_vsid;
  logic [15:0] response_page;
  logic        response_fault;
  logic [51:0] response_rpn;
  logic [1:0]  response_perm;
  logic        response_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      response_valid <= rfl_rsp_valid;
      response_ready <= rfl_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_vsid <= rfl_rsp_vsid;
    response_page <= rfl_rsp_page;
    response_fault <= rfl_rsp_fault;
  end

  // The translation of an accepted response is held until its install ends.
  always_ff @(posedge clk) begin
    if (!response_hold) begin
      response_rpn <= rfl_rsp_rpn;
      response_perm <= rfl_rsp_perm;
    end
  end

  // OUTSTANDING REFILL
  logic        stale;
  logic        cancel;
  logic [39:0] vsid;
  logic [15:0] page;
  logic        accept;
  logic        taken;
  logic        match;
  logic        dropped;

  assign accept = state == IDLE && !done && rfl_link_up && miss_request != 2'b00;
  assign taken = response_valid && response_ready;
  assign match = state == WAIT && !rfl_req_valid && taken
              && response_vsid == vsid && response_page == page;
  assign dropped = stale || inval;

  // A waiting context replays on every completion, so two misses never wait for an idle refill together.
  assign miss_grant[0] = accept && miss_request[0];
  assign miss_grant[1] = accept && !miss_request[0];

  logic request_clk;

  mfc_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    vsid <= miss_grant[1] ? miss_vsid[1] : miss_vsid[0];
    page <= miss_grant[1] ? miss_page[1] : miss_page[0];
  end

  assign rfl_req_vsid = vsid;
  assign rfl_req_page = page;
  assign install_set = page[5:0];

  // REQUEST
  // The ready input clears the request flop through its enable, the one gate that a valid/ready output needs.
  always_ff @(posedge clk) begin
    if (rst) begin
      rfl_req_valid <= 1'b0;
    end else if (accept) begin
      rfl_req_valid <= 1'b1;
    end else if (rfl_req_ready) begin
      rfl_req_valid <= 1'b0;
    end
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE:       if (accept) state_next = WAIT;
      WAIT:       if (match) state_next = (dropped || response_fault) ? IDLE : READ_TAGS;
      READ_TAGS:  state_next = MERGE_TAGS;
      MERGE_TAGS: state_next = WRITE_TAGS;
      WRITE_TAGS: state_next = MERGE_XLAT;
      MERGE_XLAT: state_next = WRITE_XLAT;
      default:    state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign outstanding = state != IDLE;
  assign response_hold = state_next inside {READ_TAGS, MERGE_TAGS, WRITE_TAGS, MERGE_XLAT, WRITE_XLAT};
  assign lookup_block = state inside {READ_TAGS, MERGE_TAGS, WRITE_TAGS, MERGE_XLAT};

  always_ff @(posedge clk) begin
    if (rst) begin
      rfl_rsp_ready <= 1'b0;
    end else begin
      rfl_rsp_ready <= link_early && !response_hold;
    end
  end

  // STALE AND CANCEL
  // An invalidate before the response arrives drops the response. One during the install leaves the way invalid.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b0;
    end else if (accept) begin
      stale <= 1'b0;
    end else if (state == WAIT && inval) begin
      stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel <= 1'b0;
    end else if (state == WAIT) begin
      cancel <= 1'b0;
    end else if (inval) begin
      cancel <= 1'b1;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      done_fault <= 1'b0;
    end else begin
      done <= state != IDLE && state_next == IDLE;
      done_fault <= state == WAIT && match && !dropped && response_fault;
    end
  end

  // VICTIM
  // The victim keeps its valid bit during the install. Lookups wait until the new tag is written, and an
  // invalidate that cancels the install has cleared every valid bit already.
  logic [1:0] victim;
  logic [1:0] victim_way;

  always_comb begin
    victim = set_pointer;
    for (int w = 3; w >= 0; w--) begin
      if (!set_valid[w]) begin
        victim = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_TAGS) begin
      victim_way <= victim;
    end
  end

  assign install_way = victim_way;
  assign way_install = state == WRITE_XLAT && !cancel;

  // READ-MODIFY-WRITE
  logic [255:0] hold;
  logic [63:0]  tag_way;
  logic [63:0]  xlat_way;

  assign tag_way = {14'd0, page[15:6], vsid};
  assign xlat_way = {10'd0, response_perm, response_rpn};

  logic hold_clk;

  mfc_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (state == MERGE_TAGS || state == MERGE_XLAT),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  // The victim way is merged through a compare per way. An indexed part-select at 64*victim_way was
  // read differently by synthesis and by simulation, and ways 1 to 3 were installed as zero.
  always_ff @(posedge hold_clk) begin
    if (state == MERGE_TAGS) begin
      hold <= tag_rdata;
      for (int w = 0; w < 4; w++) begin
        if (victim_way == 2'(w)) begin
          hold[64*w +: 64] <= tag_way;
        end
      end
    end else begin
      hold <= xlat_rdata;
      for (int w = 0; w < 4; w++) begin
        if (victim_way == 2'(w)) begin
          hold[64*w +: 64] <= xlat_way;
        end
      end
    end
  end

  assign tag_ce = state == READ_TAGS || state == WRITE_TAGS;
  assign tag_we = state == WRITE_TAGS;
  assign xlat_ce = state == WRITE_TAGS || state == WRITE_XLAT;
  assign xlat_we = state == WRITE_XLAT;
  assign install_wdata = hold;

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  a_one_outstanding: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    !accept || (state == IDLE && !rfl_req_valid));
  a_request_link: assert property (@(posedge clk) disable iff (rst) checks_armed |-> !rfl_req_valid || rfl_link_up);
  a_request_state: assert property (@(posedge clk) disable iff (rst) checks_armed |-> !rfl_req_valid || state == WAIT);
  a_one_miss: assert property (@(posedge clk) disable iff (rst) checks_armed |-> !accept || miss_request != 2'b11);

endmodule
