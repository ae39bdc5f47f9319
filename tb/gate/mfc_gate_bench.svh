  // CLOCKS, RESETS AND TEST
  logic          clk;
  logic          rst_n;
  logic          tck;
  logic          trst_n;
  logic          tms;
  logic          tdi;
  wire           tdo;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  // COMMAND PORT
  logic          cmd_valid;
  wire           cmd_ready;
  logic [127:0]  cmd_data;

  // LOCAL-STORE PORTS
  wire           ls_rd_req_valid;
  logic          ls_rd_req_ready;
  wire  [13:0]   ls_rd_req_addr;
  logic          ls_rd_rsp_valid;
  logic [127:0]  ls_rd_rsp_data;
  wire           ls_wr_valid;
  logic          ls_wr_ready;
  wire  [13:0]   ls_wr_addr;
  wire  [127:0]  ls_wr_data;
  wire  [15:0]   ls_wr_mask;

  // FABRIC PORT
  wire           fab_link_up;
  wire           fab_req_valid;
  wire           fab_req_write;
  wire  [63:0]   fab_req_addr;
  wire  [7:0]    fab_req_len;
  wire  [6:0]    fab_req_tag;
  logic          fab_req_credit;
  wire           fab_wd_valid;
  wire  [6:0]    fab_wd_tag;
  wire  [2:0]    fab_wd_beat;
  wire  [127:0]  fab_wd_data;
  wire  [15:0]   fab_wd_strb;
  wire           fab_wd_last;
  logic          fab_wd_credit;
  logic          fab_rsp_valid;
  logic [6:0]    fab_rsp_tag;
  logic [2:0]    fab_rsp_beat;
  logic [127:0]  fab_rsp_data;
  logic          fab_rsp_err;
  logic          fab_ack_valid;
  logic [6:0]    fab_ack_tag;
  logic          fab_ack_err;

  // REFILL PORT
  wire           rfl_link_up;
  wire           rfl_req_valid;
  logic          rfl_req_ready;
  wire  [39:0]   rfl_req_vsid;
  wire  [15:0]   rfl_req_page;
  logic          rfl_rsp_valid;
  wire           rfl_rsp_ready;
  logic [39:0]   rfl_rsp_vsid;
  logic [15:0]   rfl_rsp_page;
  logic [51:0]   rfl_rsp_rpn;
  logic [1:0]    rfl_rsp_perm;
  logic          rfl_rsp_fault;

  // AHB-LITE SLAVE
  logic          ahb_hresetn;
  logic          ahb_hsel;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;

  mfc dut (.*);

  // IDLE INPUTS
  // Handshake and credit inputs are held low and the neighbours ready. Payload goes to the
  // given value, which the reset check sets to X.
  task automatic idle_inputs(input logic payload);
    cmd_valid = 1'b0;
    cmd_data = {128{payload}};
    ls_rd_req_ready = 1'b1;
    ls_rd_rsp_valid = 1'b0;
    ls_rd_rsp_data = {128{payload}};
    ls_wr_ready = 1'b1;
    fab_req_credit = 1'b0;
    fab_wd_credit = 1'b0;
    fab_rsp_valid = 1'b0;
    fab_rsp_tag = {7{payload}};
    fab_rsp_beat = {3{payload}};
    fab_rsp_data = {128{payload}};
    fab_rsp_err = payload;
    fab_ack_valid = 1'b0;
    fab_ack_tag = {7{payload}};
    fab_ack_err = payload;
    rfl_req_ready = 1'b1;
    rfl_rsp_valid = 1'b0;
    rfl_rsp_vsid = {40{payload}};
    rfl_rsp_page = {16{payload}};
    rfl_rsp_rpn = {52{payload}};
    rfl_rsp_perm = {2{payload}};
    rfl_rsp_fault = payload;
    ahb_hsel = 1'b0;
    ahb_haddr = {32{payload}};
    ahb_htrans = 2'b00;
    ahb_hwrite = payload;
    ahb_hsize = {3{payload}};
    ahb_hwdata = {32{payload}};
    ahb_hready = 1'b1;
  endtask

  // FAILURES
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction
