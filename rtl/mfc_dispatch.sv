// Dispatch with the get and put contexts, the SLB, the TLB, its refill and the list engine.
module mfc_dispatch (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic               scan_en,
  input  mfc_pkg::bist_cmd_t bist,
  output logic [3:0]         bist_fail,           // 0,1 list; 2 TLB tags; 3 TLB translations

  // refill port
  output logic               rfl_link_up,
  output logic               rfl_req_valid,
  input  logic               rfl_req_ready,
  output logic [39:0]        rfl_req_vsid,
  output logic [15:0]        rfl_req_page,
  input  logic               rfl_rsp_valid,
  output logic               rfl_rsp_ready,
  input  logic [39:0]        rfl_rsp_vsid,
  input  logic [15:0]        rfl_rsp_page,
  input  logic [51:0]        rfl_rsp_rpn,
  input  logic [1:0]         rfl_rsp_perm,
  input  logic               rfl_rsp_fault,

  // queue
  input  logic [1:0]         head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]         head_slot [2],       // the slot comes back with the queue read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         head_take,
  input  logic               qrd_valid,
  input  logic               qrd_dir,
  input  logic [5:0]         qrd_slot,
  input  logic [127:0]       qrd_data,

  // transfers to back
  output logic [1:0]         xfer_valid,
  input  logic [1:0]         xfer_ready,
  output logic [5:0]         xfer_qslot [2],
  output logic [63:0]        xfer_addr [2],
  output logic [17:0]        xfer_lsa [2],
  output logic [7:0]         xfer_len [2],

  // command ends
  output logic [1:0]         ctx_end_valid,
  output logic [5:0]         ctx_end_slot [2],
  output logic [1:0]         ctx_end_err,

  // list reads
  output logic               lrd_valid,
  input  logic               lrd_ready,
  output logic [13:0]        lrd_addr,
  output logic               lrd_urgent,
  input  logic               lrd_rsp_valid,
  input  logic [127:0]       lrd_rsp_data,

  // registers
  input  logic               tlb_inval,
  input  logic               slb_wr_valid,
  input  logic [2:0]         slb_wr_index,
  input  logic [1:0]         slb_wr_word,
  input  logic [31:0]        slb_wr_data,
  output logic               refill_outstanding
);

  // CONTEXT SIGNALS
  logic [1:0]   take_request;
  logic [1:0]   lookup_request;
  logic [1:0]   lookup_fresh;
  logic [63:12] lookup_ea [2];
  logic [1:0]   lookup_grant;
  logic [1:0]   slb_hit;
  logic [7:0]   slb_entry [2];
  logic [7:0]   slb_select [2];
  logic [39:0]  slb_vsid [2];
  logic [35:0]  slb_esid [2];
  logic [1:0]   miss_request;
  logic [39:0]  miss_vsid [2];
  logic [15:0]  miss_page [2];
  logic [1:0]   miss_grant;
  logic [1:0]   list_start;
  logic [17:0]  list_address [2];
  logic [11:0]  list_count [2];
  logic [1:0]   list_flush;
  logic [1:0]   element_valid;
  logic [63:0]  element_data [2];
  logic [1:0]   element_take;

  // TLB AND REFILL SIGNALS
  logic         tlb_hit;
  logic [51:0]  tlb_rpn;
  logic [1:0]   tlb_perm;
  logic         refill_done;
  logic         refill_fault;
  logic         lookup_block;
  logic [5:0]   install_set;
  logic         tag_ce;
  logic         tag_we;
  logic         xlat_ce;
  logic         xlat_we;
  logic [255:0] install_wdata;
  logic [255:0] tag_rdata;
  logic [255:0] xlat_rdata;
  logic [3:0]   set_valid;
  logic [1:0]   set_pointer;
  logic         way_install;
  logic [1:0]   install_way;

  // CONTEXTS
  for (genvar d = 0; d < 2; d++) begin : g_context
    mfc_context #(
      .DIRECTION (d[0])
    ) u_context (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .head_valid     (head_valid[d]),
      .take_request   (take_request[d]),
      .take           (head_take[d]),
      .qrd_valid      (qrd_valid && qrd_dir == d[0]),
      .qrd_slot       (qrd_slot),
      .qrd_data       (qrd_data),
      .lookup_request (lookup_request[d]),
      .lookup_fresh   (lookup_fresh[d]),
      .lookup_ea      (lookup_ea[d]),
      .lookup_grant   (lookup_grant[d]),
      .slb_hit        (slb_hit[d]),
      .slb_entry      (slb_entry[d]),
      .slb_select     (slb_select[d]),
      .slb_vsid       (slb_vsid[d]),
      .tlb_hit        (tlb_hit),
      .tlb_rpn        (tlb_rpn),
      .tlb_perm       (tlb_perm),
      .tlb_inval      (tlb_inval),
      .miss_request   (miss_request[d]),
      .miss_vsid      (miss_vsid[d]),
      .miss_page      (miss_page[d]),
      .miss_grant     (miss_grant[d]),
      .refill_done    (refill_done),
      .refill_fault   (refill_fault),
      .list_start     (list_start[d]),
      .list_address   (list_address[d]),
      .list_count     (list_count[d]),
      .list_flush     (list_flush[d]),
      .element_valid  (element_valid[d]),
      .element_data   (element_data[d]),
      .element_take   (element_take[d]),
      .xfer_valid     (xfer_valid[d]),
      .xfer_ready     (xfer_ready[d]),
      .xfer_qslot     (xfer_qslot[d]),
      .xfer_addr      (xfer_addr[d]),
      .xfer_lsa       (xfer_lsa[d]),
      .xfer_len       (xfer_len[d]),
      .ctx_end_valid  (ctx_end_valid[d]),
      .ctx_end_slot   (ctx_end_slot[d]),
      .ctx_end_err    (ctx_end_err[d])
    );

    assign slb_esid[d] = lookup_ea[d][63:28];
  end

  // HEAD TAKE
  // One head a cycle, and the directions alternate when both are idle with a head.
  logic last_take;

  always_comb begin
    head_take = 2'b00;
    if (take_request == 2'b11) begin
      head_take[!last_take] = 1'b1;
    end else begin
      head_take = take_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_take <= 1'b1;
    end else if (head_take != 2'b00) begin
      last_take <= head_take[1];
    end
  end

  // TLB PORT
  // A fresh command wins the port because its word is on qrd_data for this cycle only. Otherwise the contexts
  // alternate.
  logic last_lookup;
  logic lookup_pick;

  always_comb begin
    if (lookup_request == 2'b11) begin
      if (lookup_fresh[0]) lookup_pick = 1'b0;
      else if (lookup_fresh[1]) lookup_pick = 1'b1;
      else lookup_pick = !last_lookup;
    end else begin
      lookup_pick = lookup_request[1];
    end
  end

  assign lookup_grant[0] = lookup_request[0] && !lookup_pick && !lookup_block;
  assign lookup_grant[1] = lookup_request[1] && lookup_pick && !lookup_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lookup <= 1'b1;
    end else if (lookup_grant != 2'b00) begin
      last_lookup <= lookup_pick;
    end
  end

  // The owner of the second stage gives the VSID for the tag compare.
  logic second_owner;

  always_ff @(posedge clk) begin
    if (lookup_grant != 2'b00) begin
      second_owner <= lookup_pick;
    end
  end

  // SLB
  mfc_slb u_slb (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wr_valid     (slb_wr_valid),
    .wr_index     (slb_wr_index),
    .wr_word      (slb_wr_word),
    .wr_data      (slb_wr_data),
    .lookup_esid  (slb_esid),
    .lookup_hit   (slb_hit),
    .lookup_entry (slb_entry),
    .read_entry   (slb_select),
    .read_vsid    (slb_vsid)
  );

  // TLB
  logic [27:12] picked_page;

  assign picked_page = lookup_pick ? lookup_ea[1][27:12] : lookup_ea[0][27:12];

  mfc_tlb u_tlb (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist          (bist),
    .bist_fail     (bist_fail[3:2]),
    .inval         (tlb_inval),
    .lookup_valid  (lookup_grant != 2'b00),
    .lookup_set    (picked_page[17:12]),
    .lookup_tag    (picked_page[27:18]),
    .compare_vsid  (second_owner ? slb_vsid[1] : slb_vsid[0]),
    .result_hit    (tlb_hit),
    .result_rpn    (tlb_rpn),
    .result_perm   (tlb_perm),
    .install_set   (install_set),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .xlat_ce       (xlat_ce),
    .xlat_we       (xlat_we),
    .install_wdata (install_wdata),
    .tag_rdata     (tag_rdata),
    .xlat_rdata    (xlat_rdata),
    .set_valid     (set_valid),
    .set_pointer   (set_pointer),
    .way_install   (way_install),
    .install_way   (install_way)
  );

  // REFILL
  mfc_refill u_refill (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rfl_link_up   (rfl_link_up),
    .rfl_req_valid (rfl_req_valid),
    .rfl_req_ready (rfl_req_ready),
    .rfl_req_vsid  (rfl_req_vsid),
    .rfl_req_page  (rfl_req_page),
    .rfl_rsp_valid (rfl_rsp_valid),
    .rfl_rsp_ready (rfl_rsp_ready),
    .rfl_rsp_vsid  (rfl_rsp_vsid),
    .rfl_rsp_page  (rfl_rsp_page),
    .rfl_rsp_rpn   (rfl_rsp_rpn),
    .rfl_rsp_perm  (rfl_rsp_perm),
    .rfl_rsp_fault (rfl_rsp_fault),
    .inval         (tlb_inval),
    .outstanding   (refill_outstanding),
    .miss_request  (miss_request),
    .miss_vsid     (miss_vsid),
    .miss_page     (miss_page),
    .miss_grant    (miss_grant),
    .done          (refill_done),
    .done_fault    (refill_fault),
    .lookup_block  (lookup_block),
    .install_set   (install_set),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .xlat_ce       (xlat_ce),
    .xlat_we       (xlat_we),
    .install_wdata (install_wdata),
    .tag_rdata     (tag_rdata),
    .xlat_rdata    (xlat_rdata),
    .set_valid     (set_valid),
    .set_pointer   (set_pointer),
    .way_install   (way_install),
    .install_way   (install_way)
  );

  // LIST ENGINE
  mfc_list_engine u_list (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist          (bist),
    .bist_fail     (bist_fail[1:0]),
    .start         (list_start),
    .start_address (list_address),
    .start_count   (list_count),
    .flush         (list_flush),
    .element_valid (element_valid),
    .element_data  (element_data),
    .element_take  (element_take),
    .lrd_valid     (lrd_valid),
    .lrd_ready     (lrd_ready),
    .lrd_addr      (lrd_addr),
    .lrd_urgent    (lrd_urgent),
    .lrd_rsp_valid (lrd_rsp_valid),
    .lrd_rsp_data  (lrd_rsp_data)
  );

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  a_one_take: assert property (@(posedge clk) disable iff (rst) checks_armed |-> head_take != 2'b11);
  a_one_lookup: assert property (@(posedge clk) disable iff (rst) checks_armed |-> lookup_grant != 2'b11);
  a_take_head: assert property (@(posedge clk) disable iff (rst) checks_armed |-> (head_take & ~head_valid) == 2'b00);

endmodule
