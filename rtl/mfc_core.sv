// Functional core: front, dispatch and back end.
module mfc_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         ahb_hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  mfc_pkg::bist_cmd_t bist,
  output logic [9:0]   bist_fail,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // local store
  output logic         ls_rd_req_valid,
  input  logic         ls_rd_req_ready,
  output logic [13:0]  ls_rd_req_addr,
  input  logic         ls_rd_rsp_valid,
  input  logic [127:0] ls_rd_rsp_data,
  output logic         ls_wr_valid,
  input  logic         ls_wr_ready,
  output logic [13:0]  ls_wr_addr,
  output logic [127:0] ls_wr_data,
  output logic [15:0]  ls_wr_mask,

  // fabric
  output logic         fab_link_up,
  output logic         fab_req_valid,
  output logic         fab_req_write,
  output logic [63:0]  fab_req_addr,
  output logic [7:0]   fab_req_len,
  output logic [6:0]   fab_req_tag,
  input  logic         fab_req_credit,
  output logic         fab_wd_valid,
  output logic [6:0]   fab_wd_tag,
  output logic [2:0]   fab_wd_beat,
  output logic [127:0] fab_wd_data,
  output logic [15:0]  fab_wd_strb,
  output logic         fab_wd_last,
  input  logic         fab_wd_credit,
  input  logic         fab_rsp_valid,
  input  logic [6:0]   fab_rsp_tag,
  input  logic [2:0]   fab_rsp_beat,
  input  logic [127:0] fab_rsp_data,
  input  logic         fab_rsp_err,
  input  logic         fab_ack_valid,
  input  logic [6:0]   fab_ack_tag,
  input  logic         fab_ack_err,

  // refill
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

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // QUEUE HEADS AND COMMAND READ
  logic [1:0]   head_valid;
  logic [5:0]   head_slot [2];
  logic [1:0]   head_take;
  logic         qrd_valid;
  logic         qrd_dir;
  logic [5:0]   qrd_slot;
  logic [127:0] qrd_data;

  // TRANSFERS
  logic [1:0]   xfer_valid;
  logic [1:0]   xfer_ready;
  logic [5:0]   xfer_qslot [2];
  logic [63:0]  xfer_addr [2];
  logic [17:0]  xfer_lsa [2];
  logic [7:0]   xfer_len [2];
  logic [1:0]   ctx_end_valid;
  logic [5:0]   ctx_end_slot [2];
  logic [1:0]   ctx_end_err;
  logic [1:0]   xfer_done;
  logic [5:0]   xfer_done_qslot [2];
  logic [1:0]   xfer_done_err;

  // LIST READS
  logic         lrd_valid;
  logic         lrd_ready;
  logic [13:0]  lrd_addr;
  logic         lrd_urgent;
  logic         lrd_rsp_valid;
  logic [127:0] lrd_rsp_data;

  // REGISTER SIDE EFFECTS AND STATUS
  logic         tlb_inval;
  logic         slb_wr_valid;
  logic [2:0]   slb_wr_index;
  logic [1:0]   slb_wr_word;
  logic [31:0]  slb_wr_data;
  logic         refill_outstanding;
  logic         inval_drained;
  logic         link_up;
  logic         proto_err;
  logic [5:0]   free_get_slots;
  logic [5:0]   free_put_slots;

  // MBIST RESULTS
  logic [1:0]   front_bist_fail;
  logic [3:0]   dispatch_bist_fail;
  logic [3:0]   back_bist_fail;

  assign bist_fail = {back_bist_fail, dispatch_bist_fail, front_bist_fail};

  // RESET DISTRIBUTION
  // A register for each unit starts each reset tree near its loads, which
  // takes the tree's delay off the paths that the reset gates.
  logic rst_front;
  logic rst_dispatch;
  logic rst_back;

  always_ff @(posedge clk) begin
    rst_front <= rst;
    rst_dispatch <= rst;
    rst_back <= rst;
  end

  mfc_front front (
    .clk                (clk),
    .rst                (rst_front),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .bist               (bist),
    .bist_fail          (front_bist_fail),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .ahb_hresetn        (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_take          (head_take),
    .qrd_valid          (qrd_valid),
    .qrd_dir            (qrd_dir),
    .qrd_slot           (qrd_slot),
    .qrd_data           (qrd_data),
    .xfer_valid         (xfer_valid),
    .xfer_ready         (xfer_ready),
    .xfer_qslot         (xfer_qslot),
    .ctx_end_valid      (ctx_end_valid),
    .ctx_end_slot       (ctx_end_slot),
    .ctx_end_err        (ctx_end_err),
    .xfer_done          (xfer_done),
    .xfer_done_qslot    (xfer_done_qslot),
    .xfer_done_err      (xfer_done_err),
    .tlb_inval          (tlb_inval),
    .slb_wr_valid       (slb_wr_valid),
    .slb_wr_index       (slb_wr_index),
    .slb_wr_word        (slb_wr_word),
    .slb_wr_data        (slb_wr_data),
    .refill_outstanding (refill_outstanding),
    .inval_drained      (inval_drained),
    .link_up            (link_up),
    .proto_err          (proto_err),
    .free_get_slots     (free_get_slots),
    .free_put_slots     (free_put_slots)
  );

  mfc_dispatch dispatch (
    .clk                (clk),
    .rst                (rst_dispatch),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .bist               (bist),
    .bist_fail          (dispatch_bist_fail),
    .rfl_link_up        (rfl_link_up),
    .rfl_req_valid      (rfl_req_valid),
    .rfl_req_ready      (rfl_req_ready),
    .rfl_req_vsid       (rfl_req_vsid),
    .rfl_req_page       (rfl_req_page),
    .rfl_rsp_valid      (rfl_rsp_valid),
    .rfl_rsp_ready      (rfl_rsp_ready),
    .rfl_rsp_vsid       (rfl_rsp_vsid),
    .rfl_rsp_page       (rfl_rsp_page),
    .rfl_rsp_rpn        (rfl_rsp_rpn),
    .rfl_rsp_perm       (rfl_rsp_perm),
    .rfl_rsp_fault      (rfl_rsp_fault),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_take          (head_take),
    .qrd_valid          (qrd_valid),
    .qrd_dir            (qrd_dir),
    .qrd_slot           (qrd_slot),
    .qrd_data           (qrd_data),
    .xfer_valid         (xfer_valid),
    .xfer_ready         (xfer_ready),
    .xfer_qslot         (xfer_qslot),
    .xfer_addr          (xfer_addr),
    .xfer_lsa           (xfer_lsa),
    .xfer_len           (xfer_len),
    .ctx_end_valid      (ctx_end_valid),
    .ctx_end_slot       (ctx_end_slot),
    .ctx_end_err        (ctx_end_err),
    .lrd_valid          (lrd_valid),
    .lrd_ready          (lrd_ready),
    .lrd_addr           (lrd_addr),
    .lrd_urgent         (lrd_urgent),
    .lrd_rsp_valid      (lrd_rsp_valid),
    .lrd_rsp_data       (lrd_rsp_data),
    .tlb_inval          (tlb_inval),
    .slb_wr_valid       (slb_wr_valid),
    .slb_wr_index       (slb_wr_index),
    .slb_wr_word        (slb_wr_word),
    .slb_wr_data        (slb_wr_data),
    .refill_outstanding (refill_outstanding)
  );

  mfc_back back (
    .clk             (clk),
    .rst             (rst_back),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bist            (bist),
    .bist_fail       (back_bist_fail),
    .ls_rd_req_valid (ls_rd_req_valid),
    .ls_rd_req_ready (ls_rd_req_ready),
    .ls_rd_req_addr  (ls_rd_req_addr),
    .ls_rd_rsp_valid (ls_rd_rsp_valid),
    .ls_rd_rsp_data  (ls_rd_rsp_data),
    .ls_wr_valid     (ls_wr_valid),
    .ls_wr_ready     (ls_wr_ready),
    .ls_wr_addr      (ls_wr_addr),
    .ls_wr_data      (ls_wr_data),
    .ls_wr_mask      (ls_wr_mask),
    .fab_link_up     (fab_link_up),
    .fab_req_valid   (fab_req_valid),
    .fab_req_write   (fab_req_write),
    .fab_req_addr    (fab_req_addr),
    .fab_req_len     (fab_req_len),
    .fab_req_tag     (fab_req_tag),
    .fab_req_credit  (fab_req_credit),
    .fab_wd_valid    (fab_wd_valid),
    .fab_wd_tag      (fab_wd_tag),
    .fab_wd_beat     (fab_wd_beat),
    .fab_wd_data     (fab_wd_data),
    .fab_wd_strb     (fab_wd_strb),
    .fab_wd_last     (fab_wd_last),
    .fab_wd_credit   (fab_wd_credit),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_tag     (fab_rsp_tag),
    .fab_rsp_beat    (fab_rsp_beat),
    .fab_rsp_data    (fab_rsp_data),
    .fab_rsp_err     (fab_rsp_err),
    .fab_ack_valid   (fab_ack_valid),
    .fab_ack_tag     (fab_ack_tag),
    .fab_ack_err     (fab_ack_err),
    .xfer_valid      (xfer_valid),
    .xfer_ready      (xfer_ready),
    .xfer_qslot      (xfer_qslot),
    .xfer_addr       (xfer_addr),
    .xfer_lsa        (xfer_lsa),
    .xfer_len        (xfer_len),
    .xfer_done       (xfer_done),
    .xfer_done_qslot (xfer_done_qslot),
    .xfer_done_err   (xfer_done_err),
    .lrd_valid       (lrd_valid),
    .lrd_ready       (lrd_ready),
    .lrd_addr        (lrd_addr),
    .lrd_urgent      (lrd_urgent),
    .lrd_rsp_valid   (lrd_rsp_valid),
    .lrd_rsp_data    (lrd_rsp_data),
    .tlb_inval       (tlb_inval),
    .inval_drained   (inval_drained),
    .link_up         (link_up),
    .proto_err       (proto_err),
    .free_get_slots  (free_get_slots),
    .free_put_slots  (free_put_slots)
  );

endmodule
