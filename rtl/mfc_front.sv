// Command intake, queue, ordering, tag groups and register slave.
module mfc_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  mfc_pkg::bist_cmd_t bist,
  output logic [1:0]   bist_fail,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // AHB-Lite slave
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // heads and queue read
  output logic [1:0]   head_valid,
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

  // register side effects and status
  output logic         tlb_inval,
  output logic         slb_wr_valid,
  output logic [2:0]   slb_wr_index,
  output logic [1:0]   slb_wr_word,
  output logic [31:0]  slb_wr_data,
  input  logic         refill_outstanding,
  input  logic         inval_drained,
  input  logic         link_up,
  input  logic         proto_err,
  input  logic [5:0]   free_get_slots,
  input  logic [5:0]   free_put_slots
);

  // INTAKE
  logic         proxy_valid;
  logic [127:0] proxy_data;
  logic         proxy_take;
  logic         allocate_ready;
  logic [5:0]   allocate_slot;
  logic         allocate_take;
  logic         enqueue_valid;
  logic [5:0]   enqueue_slot;
  logic [127:0] enqueue_data;
  logic [31:0]  busy_groups;
  logic [6:0]   free_queue_slots;

  mfc_intake intake (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .proxy_valid    (proxy_valid),
    .proxy_data     (proxy_data),
    .proxy_take     (proxy_take),
    .allocate_ready (allocate_ready),
    .allocate_slot  (allocate_slot),
    .allocate_take  (allocate_take),
    .free_count     (free_queue_slots),
    .enqueue_valid  (enqueue_valid),
    .enqueue_slot   (enqueue_slot),
    .enqueue_data   (enqueue_data),
    .busy_groups    (busy_groups)
  );

  // QUEUE
  logic [63:0] incomplete;
  logic [63:0] fence;
  logic [63:0] barrier;
  logic [4:0]  group [64];
  logic [63:0] retiring;
  logic [1:0]  head_present;
  logic [3:0]  retire_valid;
  logic [4:0]  retire_group [4];
  logic [3:0]  retire_error;

  mfc_queue queue (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bist            (bist),
    .bist_fail       (bist_fail),
    .allocate_ready  (allocate_ready),
    .allocate_slot   (allocate_slot),
    .allocate_take   (allocate_take),
    .enqueue_valid   (enqueue_valid),
    .enqueue_slot    (enqueue_slot),
    .enqueue_data    (enqueue_data),
    .free_count      (free_queue_slots),
    .incomplete      (incomplete),
    .fence           (fence),
    .barrier         (barrier),
    .group           (group),
    .retiring        (retiring),
    .head_present    (head_present),
    .head_slot       (head_slot),
    .head_take       (head_take),
    .qrd_valid       (qrd_valid),
    .qrd_dir         (qrd_dir),
    .qrd_slot        (qrd_slot),
    .qrd_data        (qrd_data),
    .xfer_valid      (xfer_valid),
    .xfer_ready      (xfer_ready),
    .xfer_qslot      (xfer_qslot),
    .ctx_end_valid   (ctx_end_valid),
    .ctx_end_slot    (ctx_end_slot),
    .ctx_end_err     (ctx_end_err),
    .xfer_done       (xfer_done),
    .xfer_done_qslot (xfer_done_qslot),
    .xfer_done_err   (xfer_done_err),
    .retire_valid    (retire_valid),
    .retire_group    (retire_group),
    .retire_error    (retire_error)
  );

  // ORDERING
  logic dispatch_enable;
  logic enable_changing;

  mfc_order order (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .enqueue_valid   (enqueue_valid),
    .enqueue_slot    (enqueue_slot),
    .enqueue_group   (enqueue_data[8:4]),
    .incomplete      (incomplete),
    .fence           (fence),
    .barrier         (barrier),
    .group           (group),
    .retiring        (retiring),
    .head_present    (head_present),
    .head_slot       (head_slot),
    .head_take       (head_take),
    .dispatch_enable (dispatch_enable),
    .enable_changing (enable_changing),
    .head_valid      (head_valid)
  );

  // TAG GROUPS
  logic [6:0]  tag_count [32];
  logic [31:0] tag_error;
  logic [31:0] tag_error_clear;

  mfc_tag_groups tag_groups (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .enqueue_valid (enqueue_valid),
    .enqueue_group (enqueue_data[8:4]),
    .retire_valid  (retire_valid),
    .retire_group  (retire_group),
    .retire_error  (retire_error),
    .error_clear   (tag_error_clear),
    .count         (tag_count),
    .error         (tag_error)
  );

  // REGISTERS
  mfc_ahb_slave registers (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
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
    .proxy_valid        (proxy_valid),
    .proxy_data         (proxy_data),
    .proxy_take         (proxy_take),
    .dispatch_enable    (dispatch_enable),
    .enable_changing    (enable_changing),
    .tlb_inval          (tlb_inval),
    .slb_wr_valid       (slb_wr_valid),
    .slb_wr_index       (slb_wr_index),
    .slb_wr_word        (slb_wr_word),
    .slb_wr_data        (slb_wr_data),
    .tag_count          (tag_count),
    .tag_error          (tag_error),
    .tag_error_clear    (tag_error_clear),
    .busy_groups        (busy_groups),
    .free_queue_slots   (free_queue_slots),
    .free_get_slots     (free_get_slots),
    .free_put_slots     (free_put_slots),
    .refill_outstanding (refill_outstanding),
    .inval_drained      (inval_drained),
    .link_up            (link_up),
    .proto_err          (proto_err)
  );

endmodule
