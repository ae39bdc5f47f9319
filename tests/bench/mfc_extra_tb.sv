module mfc_extra_tb;
  import mfc_tb_pkg::*;

  // REGISTER MAP
  localparam logic [31:0] TAG_COMPLETE = 32'h020;
  localparam logic [31:0] TAG_ERROR = 32'h024;
  localparam logic [31:0] QUEUE_STATUS = 32'h028;
  localparam logic [31:0] TLB_STATUS = 32'h034;
  localparam logic [31:0] FABRIC_STATUS = 32'h038;
  localparam logic [31:0] ID = 32'h03C;
  localparam logic [31:0] SLB = 32'h100;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         ls_rd_req_valid;
  logic         ls_rd_req_ready;
  logic [13:0]  ls_rd_req_addr;
  logic         ls_rd_rsp_valid;
  logic [127:0] ls_rd_rsp_data;
  logic         ls_wr_valid;
  logic         ls_wr_ready;
  logic [13:0]  ls_wr_addr;
  logic [127:0] ls_wr_data;
  logic [15:0]  ls_wr_mask;
  logic         fab_link_up;
  logic         fab_req_valid;
  logic         fab_req_write;
  logic [63:0]  fab_req_addr;
  logic [7:0]   fab_req_len;
  logic [6:0]   fab_req_tag;
  logic         fab_req_credit;
  logic         fab_wd_valid;
  logic [6:0]   fab_wd_tag;
  logic [2:0]   fab_wd_beat;
  logic [127:0] fab_wd_data;
  logic [15:0]  fab_wd_strb;
  logic         fab_wd_last;
  logic         fab_wd_credit;
  logic         fab_rsp_valid;
  logic [6:0]   fab_rsp_tag;
  logic [2:0]   fab_rsp_beat;
  logic [127:0] fab_rsp_data;
  logic         fab_rsp_err;
  logic         fab_ack_valid;
  logic [6:0]   fab_ack_tag;
  logic         fab_ack_err;
  logic         rfl_link_up;
  logic         rfl_req_valid;
  logic         rfl_req_ready;
  logic [39:0]  rfl_req_vsid;
  logic [15:0]  rfl_req_page;
  logic         rfl_rsp_valid;
  logic         rfl_rsp_ready;
  logic [39:0]  rfl_rsp_vsid;
  logic [15:0]  rfl_rsp_page;
  logic [51:0]  rfl_rsp_rpn;
  logic [1:0]   rfl_rsp_perm;
  logic         rfl_rsp_fault;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  mfc dut (.*);

  mfc_tb_local_store u_local_store (.*);

  mfc_tb_ring_stop u_ring_stop (.*);

  mfc_tb_walker u_walker (.*);

  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  real    period_ns;
  longint limit_cycles;

  initial begin
    period_ns = 1.072;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tck = 0;
    #(7.3137);
    forever #20 tck = ~tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle > limit_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", limit_cycles));
      $display("BENCH FAIL");
      $finish;
    end

  // COMMAND PORT
  // One command at a time, offered from the falling edge before the wanted edge.
  initial begin
    cmd_valid = 0;
    cmd_data = '0;
  end

  task automatic issue(int c);
    int guard = 0;
    @(negedge clk);
    cmd_valid = 1;
    cmd_data = scoreboard::encode(c);
    forever begin
      @(posedge clk);
      if (cmd_ready) break;
      if (++guard == 20000) begin
        fail($sformatf("command %0d never taken", c));
        break;
      end
    end
    commands[c].enq_lo = cycle;
    commands[c].enq_hi = cycle;
    @(negedge clk);
    cmd_valid = 0;
    cmd_data = rand128();
  endtask

  // AHB-LITE MASTER
  longint ahb_addr_edge;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  task automatic ahb_access(bit write, logic [31:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int guard = 0;
    @(negedge clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    do @(posedge clk); while (!ahb_hready);
    ahb_addr_edge = cycle;
    @(negedge clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(posedge clk);
      if (ahb_hreadyout) break;
      if (++guard == 10000) begin
        fail($sformatf("AHB-Lite transfer to %h never completed", addr));
        break;
      end
    end
    if (ahb_hresp) fail($sformatf("AHB-Lite %s of %h got ERROR", write ? "write" : "read", addr));
    rdata = ahb_hrdata;
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1, addr, data, unused);
  endtask

  task automatic reg_read(logic [31:0] addr, output logic [31:0] data);
    ahb_access(0, addr, 32'(rand32()), data);
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] v;
    reg_read(addr, v);
    if ((v & mask) !== (want & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, v, want, mask));
  endtask

  // START-UP
  initial begin
    tms = 1;
    tdi = 0;
    trst_n = 0;
    scan_en = 0;
    scan_in = '0;
  end

  task automatic wait_link();
    int n = 0;
    while (!fab_link_up || !rfl_link_up) begin
      @(posedge clk);
      if (++n == 400) begin
        fail("fab_link_up or rfl_link_up never rose");
        break;
      end
    end
  endtask

  task automatic program_slb(int seed);
    for (int i = 0; i < 8; i++) begin
      longint unsigned esid = {32'h0001_2345, 4'(i)};
      longint unsigned vsid = 40'(mix64(seed * 8 + i)) | 40'h1;
      reg_write(SLB + 16 * i, 32'(esid));
      reg_write(SLB + 16 * i + 8, 32'(vsid));
      reg_write(SLB + 16 * i + 12, {24'd0, vsid[39:32]});
      reg_write(SLB + 16 * i + 4, {1'b1, 27'd0, esid[35:32]});
      slb_esid[i] = esid;
      slb_vsid[i] = vsid;
      slb_valid[i] = 1;
    end
    scoreboard::slb_winners();
  endtask

  task automatic power_up(int seed);
    logic [31:0] v;
    rst_n = 0;
    ahb_hresetn = 0;
    #(100.0);
    trst_n = 1;
    tms = 0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.37);
    ahb_hresetn = 1;
    rst_n = 1;
    wait_link();
    @(posedge clk);
    checks_on = 1;
    reg_read(ID, v);
    outstanding = int'(v[7:0]);
    if (v[31:8] !== 24'h4D4643) fail($sformatf("ID reads %h", v));
    program_slb(seed);
  endtask

  task automatic pulse_rst();
    @(negedge clk);
    rst_n = 0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    wait_link();
    program_slb(7);
  endtask

  // COMPLETION
  task automatic wait_done(logic [31:0] mask, int limit = 20000);
    logic [31:0] v;
    logic [31:0] want = '0;
    longint start = cycle;
    forever begin
      reg_read(TAG_COMPLETE, v);
      scoreboard::check_complete(v, ahb_addr_edge);
      if ((v & mask) == mask && scoreboard::group_settled(mask, ahb_addr_edge)) break;
      if (cycle - start > limit) begin
        fail($sformatf("groups %h not complete after %0d cycles (TAG_COMPLETE %h)", mask, limit, v));
        return;
      end
    end
    for (int c = command_base; c < command_count; c++)
      if (commands[c].alive && !commands[c].retired && mask[commands[c].group]) scoreboard::retire(c);
    for (int g = 0; g < 32; g++) want[g] = group_error[g];
    reg_read(TAG_ERROR, v);
    if ((v & mask) !== (want & mask)) fail($sformatf("TAG_ERROR reads %h, expected %h under mask %h", v, want, mask));
    if ((v & mask) != 0) reg_write(TAG_ERROR, v & mask);
    for (int g = 0; g < 32; g++) if (mask[g]) group_error[g] = 0;
  endtask

  task automatic check_idle();
    reg_expect(QUEUE_STATUS, {10'd0, 6'(outstanding + 4), 2'd0, 6'(outstanding + 4), 1'b0, 7'd64}, 32'h003F_3F7F);
    reg_expect(TAG_COMPLETE, 32'hFFFF_FFFF);
    reg_expect(TLB_STATUS, 1, 32'h3);
    reg_expect(FABRIC_STATUS, 1, 32'h3);
  endtask

  // first request of a command on the fabric port, or -1
  function automatic longint first_request(int c);
    foreach (request_log[i]) if (request_log[i].command == c) return request_log[i].at;
    return -1;
  endfunction

  `include "mfc_extra_tests.svh"

  // MAIN
  initial begin
    string test;
    int unsigned seed;
    seed = 1;
    test = "barrier";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    cycle = 0;
    scoreboard::init_state(seed * 32'h9E37_79B9 + 32'h0BAD_F00D);
    limit_cycles = 200000;
    @(posedge clk);
    power_up(seed);
    case (test)
      "barrier": test_barrier();
      "dispatch": test_dispatch();
      "scan_mode": test_scan_mode();
      default: fail($sformatf("no test named %s", test));
    endcase
    repeat (20) @(posedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
