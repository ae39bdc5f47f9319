// Back end of the flow controller: trackers, fabric channels, staging and local-store ports.
module mfc_back
  import mfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  bist_cmd_t   bist,
  output logic [3:0]  bist_fail,

  // LOCAL STORE
  output logic        ls_rd_req_valid,
  input  logic        ls_rd_req_ready,
  output logic [13:0] ls_rd_req_addr,
  input  logic        ls_rd_rsp_valid,
  input  logic [127:0] ls_rd_rsp_data,
  output logic        ls_wr_valid,
  input  logic        ls_wr_ready,
  output logic [13:0] ls_wr_addr,
  output logic [127:0] ls_wr_data,
  output logic [15:0] ls_wr_mask,

  // FABRIC
  output logic        fab_link_up,
  output logic        fab_req_valid,
  output logic        fab_req_write,
  output logic [63:0] fab_req_addr,
  output logic [7:0]  fab_req_len,
  output logic [6:0]  fab_req_tag,
  input  logic        fab_req_credit,
  output logic        fab_wd_valid,
  output logic [6:0]  fab_wd_tag,
  output logic [2:0]  fab_wd_beat,
  output logic [127:0] fab_wd_data,
  output logic [15:0] fab_wd_strb,
  output logic        fab_wd_last,
  input  logic        fab_wd_credit,
  input  logic        fab_rsp_valid,
  input  logic [6:0]  fab_rsp_tag,
  input  logic [2:0]  fab_rsp_beat,
  input  logic [127:0] fab_rsp_data,
  input  logic        fab_rsp_err,
  input  logic        fab_ack_valid,
  input  logic [6:0]  fab_ack_tag,
  input  logic        fab_ack_err,

  // TRANSFERS FROM DISPATCH
  input  logic [1:0]  xfer_valid,
  output logic [1:0]  xfer_ready,
  input  logic [5:0]  xfer_qslot [2],
  input  logic [63:0] xfer_addr [2],
  input  logic [17:0] xfer_lsa [2],
  input  logic [7:0]  xfer_len [2],
  output logic [1:0]  xfer_done,
  output logic [5:0]  xfer_done_qslot [2],
  output logic [1:0]  xfer_done_err,

  // LIST READS
  input  logic        lrd_valid,
  output logic        lrd_ready,
  input  logic [13:0] lrd_addr,
  input  logic        lrd_urgent,
  output logic        lrd_rsp_valid,
  output logic [127:0] lrd_rsp_data,

  // STATUS
  input  logic        tlb_inval,
  output logic        inval_drained,
  output logic        link_up,
  output logic        proto_err,
  output logic [5:0]  free_get_slots,
  output logic [5:0]  free_put_slots
);

  localparam int SLOTS = TRACKER_SLOTS;

  logic [1:0]  xfer_take;
  logic        link_seen;
  logic        put_room;
  logic        put_sent;
  logic [5:0]  put_sent_slot;
  logic [1:0]  slot_ready;
  logic [5:0]  slot_pick [2];
  logic [1:0]  old_clear;
  logic        return_error;
  logic        ack_error;

  logic [1:0]  fill;
  logic [5:0]  fill_slot [2];
  logic [2:0]  new_first [2];
  logic [2:0]  new_last [2];
  logic [3:0]  new_start [2];
  logic [3:0]  new_end [2];
  logic [13:0] new_base [2];

  logic [SLOTS-1:0] busy [2];
  logic [13:0] slot_base [2][SLOTS];
  logic [2:0]  slot_first [2][SLOTS];
  logic [2:0]  slot_last [2][SLOTS];
  logic [3:0]  slot_start [2][SLOTS];
  logic [3:0]  slot_end [2][SLOTS];
  logic [7:0]  slot_done [2][SLOTS];

  logic [1:0]  beat_valid;
  logic [5:0]  beat_slot [2];
  logic [2:0]  beat_index [2];
  logic [1:0]  beat_err;
  logic [1:0]  complete;
  logic [5:0]  complete_slot [2];
  logic [1:0]  complete_err;
  logic [5:0]  free_slots [2];

  // TRACKERS
  for (genvar d = 0; d < 2; d++) begin : g_tracker
    mfc_tracker #(
      .GATED_FIELDS(d == DIR_GET)
    ) tracker (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .alloc_ready     (slot_ready[d]),
      .alloc_slot      (slot_pick[d]),
      .alloc           (xfer_take[d]),
      .alloc_qslot     (xfer_qslot[d]),
      .alloc_addr      (xfer_addr[d][6:0]),
      .alloc_len       (xfer_len[d]),
      .alloc_lsa       (xfer_lsa[d]),
      .fill            (fill[d]),
      .fill_slot       (fill_slot[d]),
      .new_first       (new_first[d]),
      .new_last        (new_last[d]),
      .new_start       (new_start[d]),
      .new_end         (new_end[d]),
      .new_base        (new_base[d]),
      .busy            (busy[d]),
      .slot_base       (slot_base[d]),
      .slot_first      (slot_first[d]),
      .slot_last       (slot_last[d]),
      .slot_start      (slot_start[d]),
      .slot_end        (slot_end[d]),
      .slot_done       (slot_done[d]),
      .beat_valid      (beat_valid[d]),
      .beat_slot       (beat_slot[d]),
      .beat_index      (beat_index[d]),
      .beat_err        (beat_err[d]),
      .complete        (complete[d]),
      .complete_slot   (complete_slot[d]),
      .complete_err    (complete_err[d]),
      .xfer_done       (xfer_done[d]),
      .xfer_done_qslot (xfer_done_qslot[d]),
      .xfer_done_err   (xfer_done_err[d]),
      .tlb_inval       (tlb_inval),
      .old_clear       (old_clear[d]),
      .free_slots      (free_slots[d])
    );
  end

  assign inval_drained = &old_clear;
  assign free_get_slots = free_slots[DIR_GET];
  assign free_put_slots = free_slots[DIR_PUT];

  // FABRIC REQUESTS
  mfc_fabric_request fabric_request (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .fab_link_up    (fab_link_up),
    .link_up        (link_up),
    .link_seen      (link_seen),
    .xfer_valid     (xfer_valid),
    .xfer_ready     (xfer_ready),
    .xfer_addr      (xfer_addr),
    .xfer_len       (xfer_len),
    .slot_ready     (slot_ready),
    .slot_pick      (slot_pick),
    .put_room       (put_room),
    .xfer_take      (xfer_take),
    .fab_req_valid  (fab_req_valid),
    .fab_req_write  (fab_req_write),
    .fab_req_addr   (fab_req_addr),
    .fab_req_len    (fab_req_len),
    .fab_req_tag    (fab_req_tag),
    .fab_req_credit (fab_req_credit),
    .put_sent       (put_sent),
    .put_sent_slot  (put_sent_slot)
  );

  // GET DATA
  mfc_get_path get_path (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist          (bist),
    .bist_fail     (bist_fail[1:0]),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_tag   (fab_rsp_tag),
    .fab_rsp_beat  (fab_rsp_beat),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_err   (fab_rsp_err),
    .link_seen     (link_seen),
    .ls_wr_valid   (ls_wr_valid),
    .ls_wr_ready   (ls_wr_ready),
    .ls_wr_addr    (ls_wr_addr),
    .ls_wr_data    (ls_wr_data),
    .ls_wr_mask    (ls_wr_mask),
    .alloc         (xfer_take[DIR_GET]),
    .alloc_slot    (slot_pick[DIR_GET]),
    .fill          (fill[DIR_GET]),
    .fill_slot     (fill_slot[DIR_GET]),
    .busy          (busy[DIR_GET]),
    .slot_base     (slot_base[DIR_GET]),
    .slot_first    (slot_first[DIR_GET]),
    .slot_last     (slot_last[DIR_GET]),
    .slot_start    (slot_start[DIR_GET]),
    .slot_end      (slot_end[DIR_GET]),
    .slot_done     (slot_done[DIR_GET]),
    .beat_valid    (beat_valid[DIR_GET]),
    .beat_slot     (beat_slot[DIR_GET]),
    .beat_index    (beat_index[DIR_GET]),
    .beat_err      (beat_err[DIR_GET]),
    .complete      (complete[DIR_GET]),
    .complete_slot (complete_slot[DIR_GET]),
    .return_error  (return_error)
  );

  assign complete_err[DIR_GET] = 1'b0;

  // PUT DATA
  mfc_put_path put_path (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bist            (bist),
    .bist_fail       (bist_fail[3:2]),
    .ls_rd_req_valid (ls_rd_req_valid),
    .ls_rd_req_ready (ls_rd_req_ready),
    .ls_rd_req_addr  (ls_rd_req_addr),
    .ls_rd_rsp_valid (ls_rd_rsp_valid),
    .ls_rd_rsp_data  (ls_rd_rsp_data),
    .lrd_valid       (lrd_valid),
    .lrd_ready       (lrd_ready),
    .lrd_addr        (lrd_addr),
    .lrd_urgent      (lrd_urgent),
    .lrd_rsp_valid   (lrd_rsp_valid),
    .lrd_rsp_data    (lrd_rsp_data),
    .fab_wd_valid    (fab_wd_valid),
    .fab_wd_tag      (fab_wd_tag),
    .fab_wd_beat     (fab_wd_beat),
    .fab_wd_data     (fab_wd_data),
    .fab_wd_strb     (fab_wd_strb),
    .fab_wd_last     (fab_wd_last),
    .fab_wd_credit   (fab_wd_credit),
    .fab_ack_valid   (fab_ack_valid),
    .fab_ack_tag     (fab_ack_tag),
    .fab_ack_err     (fab_ack_err),
    .link_seen       (link_seen),
    .alloc           (xfer_take[DIR_PUT]),
    .alloc_slot      (slot_pick[DIR_PUT]),
    .fill            (fill[DIR_PUT]),
    .fill_slot       (fill_slot[DIR_PUT]),
    .new_first       (new_first[DIR_PUT]),
    .new_last        (new_last[DIR_PUT]),
    .new_start       (new_start[DIR_PUT]),
    .new_end         (new_end[DIR_PUT]),
    .new_base        (new_base[DIR_PUT]),
    .room            (put_room),
    .put_sent        (put_sent),
    .put_sent_slot   (put_sent_slot),
    .busy            (busy[DIR_PUT]),
    .slot_done       (slot_done[DIR_PUT]),
    .beat_valid      (beat_valid[DIR_PUT]),
    .beat_slot       (beat_slot[DIR_PUT]),
    .beat_index      (beat_index[DIR_PUT]),
    .complete        (complete[DIR_PUT]),
    .complete_slot   (complete_slot[DIR_PUT]),
    .complete_err    (complete_err[DIR_PUT]),
    .ack_error       (ack_error)
  );

  assign beat_err[DIR_PUT] = 1'b0;

  // Both sources are registered pulses
  assign proto_err = return_error | ack_error;

endmodule
