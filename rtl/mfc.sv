// Top level of the memory flow controller.
module mfc (
  // CLOCKS, RESETS AND TEST
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // COMMAND PORT
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [127:0]  cmd_data,

  // LOCAL-STORE PORTS
  output logic          ls_rd_req_valid,
  input  logic          ls_rd_req_ready,
  output logic [13:0]   ls_rd_req_addr,
  input  logic          ls_rd_rsp_valid,
  input  logic [127:0]  ls_rd_rsp_data,
  output logic          ls_wr_valid,
  input  logic          ls_wr_ready,
  output logic [13:0]   ls_wr_addr,
  output logic [127:0]  ls_wr_data,
  output logic [15:0]   ls_wr_mask,

  // FABRIC PORT
  output logic          fab_link_up,
  output logic          fab_req_valid,
  output logic          fab_req_write,
  output logic [63:0]   fab_req_addr,
  output logic [7:0]    fab_req_len,
  output logic [6:0]    fab_req_tag,
  input  logic          fab_req_credit,
  output logic          fab_wd_valid,
  output logic [6:0]    fab_wd_tag,
  output logic [2:0]    fab_wd_beat,
  output logic [127:0]  fab_wd_data,
  output logic [15:0]   fab_wd_strb,
  output logic          fab_wd_last,
  input  logic          fab_wd_credit,
  input  logic          fab_rsp_valid,
  input  logic [6:0]    fab_rsp_tag,
  input  logic [2:0]    fab_rsp_beat,
  input  logic [127:0]  fab_rsp_data,
  input  logic          fab_rsp_err,
  input  logic          fab_ack_valid,
  input  logic [6:0]    fab_ack_tag,
  input  logic          fab_ack_err,

  // REFILL PORT
  output logic          rfl_link_up,
  output logic          rfl_req_valid,
  input  logic          rfl_req_ready,
  output logic [39:0]   rfl_req_vsid,
  output logic [15:0]   rfl_req_page,
  input  logic          rfl_rsp_valid,
  output logic          rfl_rsp_ready,
  input  logic [39:0]   rfl_rsp_vsid,
  input  logic [15:0]   rfl_rsp_page,
  input  logic [51:0]   rfl_rsp_rpn,
  input  logic [1:0]    rfl_rsp_perm,
  input  logic          rfl_rsp_fault,

  // AHB-LITE SLAVE
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp
);

  logic               rst_sync;
  logic               rst;
  logic               test_mode;
  logic               tap_reset;
  logic               mbist_run;
  logic               mbist_hold;
  logic               mbist_done;
  logic [9:0]         mbist_status;
  logic [9:0]         bist_fail;
  mfc_pkg::bist_cmd_t bist;

  // RESETS
  mfc_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst      (rst_sync)
  );

  // MBIST keeps the functional logic in reset while it owns the macros, and for two cycles
  // after, so that a hold that a TAP reset cuts short still leaves the links low for their
  // window. The tail clears with the synchronized reset, because the hold's own flops have no
  // reset and are unknown for some cycles after power-up.
  logic [1:0] hold_tail;

  always_ff @(posedge clk) begin
    if (rst_sync) hold_tail <= '0;
    else hold_tail <= {hold_tail[0], mbist_hold};
  end

  assign rst = rst_sync || mbist_hold || (|hold_tail);

  // TEST ACCESS
  mfc_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .tap_reset   (tap_reset),
    .mbist_run   (mbist_run),
    .mbist_done  (mbist_done),
    .mbist_status(mbist_status)
  );

  mfc_mbist u_mbist (
    .clk      (clk),
    .run      (mbist_run),
    .tap_reset(tap_reset),
    .fail     (bist_fail),
    .bist     (bist),
    .hold     (mbist_hold),
    .done     (mbist_done),
    .status   (mbist_status)
  );

  // SCAN PORTS
  // The chains are stitched into the netlist after placement, which
  // replaces these ties.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // CORE
  mfc_core u_core (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .ls_rd_req_valid(ls_rd_req_valid),
    .ls_rd_req_ready(ls_rd_req_ready),
    .ls_rd_req_addr (ls_rd_req_addr),
    .ls_rd_rsp_valid(ls_rd_rsp_valid),
    .ls_rd_rsp_data (ls_rd_rsp_data),
    .ls_wr_valid    (ls_wr_valid),
    .ls_wr_ready    (ls_wr_ready),
    .ls_wr_addr     (ls_wr_addr),
    .ls_wr_data     (ls_wr_data),
    .ls_wr_mask     (ls_wr_mask),
    .fab_link_up    (fab_link_up),
    .fab_req_valid  (fab_req_valid),
    .fab_req_write  (fab_req_write),
    .fab_req_addr   (fab_req_addr),
    .fab_req_len    (fab_req_len),
    .fab_req_tag    (fab_req_tag),
    .fab_req_credit (fab_req_credit),
    .fab_wd_valid   (fab_wd_valid),
    .fab_wd_tag     (fab_wd_tag),
    .fab_wd_beat    (fab_wd_beat),
    .fab_wd_data    (fab_wd_data),
    .fab_wd_strb    (fab_wd_strb),
    .fab_wd_last    (fab_wd_last),
    .fab_wd_credit  (fab_wd_credit),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_beat   (fab_rsp_beat),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_err    (fab_rsp_err),
    .fab_ack_valid  (fab_ack_valid),
    .fab_ack_tag    (fab_ack_tag),
    .fab_ack_err    (fab_ack_err),
    .rfl_link_up    (rfl_link_up),
    .rfl_req_valid  (rfl_req_valid),
    .rfl_req_ready  (rfl_req_ready),
    .rfl_req_vsid   (rfl_req_vsid),
    .rfl_req_page   (rfl_req_page),
    .rfl_rsp_valid  (rfl_rsp_valid),
    .rfl_rsp_ready  (rfl_rsp_ready),
    .rfl_rsp_vsid   (rfl_rsp_vsid),
    .rfl_rsp_page   (rfl_rsp_page),
    .rfl_rsp_rpn    (rfl_rsp_rpn),
    .rfl_rsp_perm   (rfl_rsp_perm),
    .rfl_rsp_fault  (rfl_rsp_fault),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .bist           (bist),
    .bist_fail      (bist_fail)
  );

endmodule
