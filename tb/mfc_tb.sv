module mfc_tb;
  import mfc_tb_pkg::*;

  // REGISTER MAP
  localparam logic [31:0] PROXY_CMD0 = 32'h000;
  localparam logic [31:0] PROXY_STATUS = 32'h010;
  localparam logic [31:0] TAG_COMPLETE = 32'h020;
  localparam logic [31:0] TAG_ERROR = 32'h024;
  localparam logic [31:0] QUEUE_STATUS = 32'h028;
  localparam logic [31:0] CONFIG = 32'h02C;
  localparam logic [31:0] TLB_INVALIDATE = 32'h030;
  localparam logic [31:0] TLB_STATUS = 32'h034;
  localparam logic [31:0] FABRIC_STATUS = 32'h038;
  localparam logic [31:0] ID = 32'h03C;
  localparam logic [31:0] TAG_COUNT = 32'h080;
  localparam logic [31:0] SLB = 32'h100;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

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

  mfc dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .ls_rd_req_valid(ls_rd_req_valid),
    .ls_rd_req_ready(ls_rd_req_ready),
    .ls_rd_req_addr(ls_rd_req_addr),
    .ls_rd_rsp_valid(ls_rd_rsp_valid),
    .ls_rd_rsp_data(ls_rd_rsp_data),
    .ls_wr_valid(ls_wr_valid),
    .ls_wr_ready(ls_wr_ready),
    .ls_wr_addr(ls_wr_addr),
    .ls_wr_data(ls_wr_data),
    .ls_wr_mask(ls_wr_mask),
    .fab_link_up(fab_link_up),
    .fab_req_valid(fab_req_valid),
    .fab_req_write(fab_req_write),
    .fab_req_addr(fab_req_addr),
    .fab_req_len(fab_req_len),
    .fab_req_tag(fab_req_tag),
    .fab_req_credit(fab_req_credit),
    .fab_wd_valid(fab_wd_valid),
    .fab_wd_tag(fab_wd_tag),
    .fab_wd_beat(fab_wd_beat),
    .fab_wd_data(fab_wd_data),
    .fab_wd_strb(fab_wd_strb),
    .fab_wd_last(fab_wd_last),
    .fab_wd_credit(fab_wd_credit),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_beat(fab_rsp_beat),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_err(fab_rsp_err),
    .fab_ack_valid(fab_ack_valid),
    .fab_ack_tag(fab_ack_tag),
    .fab_ack_err(fab_ack_err),
    .rfl_link_up(rfl_link_up),
    .rfl_req_valid(rfl_req_valid),
    .rfl_req_ready(rfl_req_ready),
    .rfl_req_vsid(rfl_req_vsid),
    .rfl_req_page(rfl_req_page),
    .rfl_rsp_valid(rfl_rsp_valid),
    .rfl_rsp_ready(rfl_rsp_ready),
    .rfl_rsp_vsid(rfl_rsp_vsid),
    .rfl_rsp_page(rfl_rsp_page),
    .rfl_rsp_rpn(rfl_rsp_rpn),
    .rfl_rsp_perm(rfl_rsp_perm),
    .rfl_rsp_fault(rfl_rsp_fault),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  mfc_tb_local_store u_local_store (
    .clk(clk),
    .ls_rd_req_valid(ls_rd_req_valid),
    .ls_rd_req_ready(ls_rd_req_ready),
    .ls_rd_req_addr(ls_rd_req_addr),
    .ls_rd_rsp_valid(ls_rd_rsp_valid),
    .ls_rd_rsp_data(ls_rd_rsp_data),
    .ls_wr_valid(ls_wr_valid),
    .ls_wr_ready(ls_wr_ready),
    .ls_wr_addr(ls_wr_addr),
    .ls_wr_data(ls_wr_data),
    .ls_wr_mask(ls_wr_mask)
  );

  mfc_tb_ring_stop u_ring_stop (
    .clk(clk),
    .fab_link_up(fab_link_up),
    .fab_req_valid(fab_req_valid),
    .fab_req_write(fab_req_write),
    .fab_req_addr(fab_req_addr),
    .fab_req_len(fab_req_len),
    .fab_req_tag(fab_req_tag),
    .fab_req_credit(fab_req_credit),
    .fab_wd_valid(fab_wd_valid),
    .fab_wd_tag(fab_wd_tag),
    .fab_wd_beat(fab_wd_beat),
    .fab_wd_data(fab_wd_data),
    .fab_wd_strb(fab_wd_strb),
    .fab_wd_last(fab_wd_last),
    .fab_wd_credit(fab_wd_credit),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_beat(fab_rsp_beat),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_err(fab_rsp_err),
    .fab_ack_valid(fab_ack_valid),
    .fab_ack_tag(fab_ack_tag),
    .fab_ack_err(fab_ack_err)
  );

  mfc_tb_walker u_walker (
    .clk(clk),
    .rfl_link_up(rfl_link_up),
    .rfl_req_valid(rfl_req_valid),
    .rfl_req_ready(rfl_req_ready),
    .rfl_req_vsid(rfl_req_vsid),
    .rfl_req_page(rfl_req_page),
    .rfl_rsp_valid(rfl_rsp_valid),
    .rfl_rsp_ready(rfl_rsp_ready),
    .rfl_rsp_vsid(rfl_rsp_vsid),
    .rfl_rsp_page(rfl_rsp_page),
    .rfl_rsp_rpn(rfl_rsp_rpn),
    .rfl_rsp_perm(rfl_rsp_perm),
    .rfl_rsp_fault(rfl_rsp_fault)
  );

  // a single slave on the bus, so its own ready is the bus ready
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

  // RESET MONITOR
  int     rst_low_run;
  longint rst_rise_edge;
  bit     bist_hold;                                // ports must be closed
  bit     logic_held;                               // the logic may stay in reset after rst_n rises
  bit     watch_rise;

  initial begin
    rst_low_run = 0;
    rst_rise_edge = -1;
    bist_hold = 0;
    logic_held = 0;
    watch_rise = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) rst_low_run++;
    else begin
      if (rst_low_run >= 4 && !bist_hold && !logic_held) begin
        rst_rise_edge = cycle;
        watch_rise = checks_on;
      end
      rst_low_run = 0;
    end

    // ports closed while the functional logic is surely in reset
    // The logic enters reset at the fourth edge that samples rst_n low at the latest, so the outputs are
    // checked from the fifth.
    if (checks_on && (rst_low_run >= 5 || bist_hold)) begin
      if (cmd_ready) fail("cmd_ready high while the functional logic is in reset");
      if (ls_rd_req_valid) fail("ls_rd_req_valid high in reset");
      if (ls_wr_valid) fail("ls_wr_valid high in reset");
      if (fab_req_valid) fail("fab_req_valid high in reset");
      if (fab_wd_valid) fail("fab_wd_valid high in reset");
      if (rfl_req_valid) fail("rfl_req_valid high in reset");
      if (fab_link_up) fail("fab_link_up high in reset");
      if (rfl_link_up) fail("rfl_link_up high in reset");
    end

    // ready and link after the reset ends
    if (watch_rise && rst_rise_edge >= 0) begin
      if (cycle == rst_rise_edge + 4 && !cmd_ready)
        fail($sformatf("cmd_ready still low %0d edges after rst_n rose", cycle - rst_rise_edge));
      if (cycle == rst_rise_edge + 12) begin
        if (!fab_link_up) fail("fab_link_up not up eight cycles after the reset ended");
        if (!rfl_link_up) fail("rfl_link_up not up eight cycles after the reset ended");
        watch_rise = 0;
      end
    end
  end

  // BUS RESET MONITOR
  bit hresetn_seen_low;

  initial hresetn_seen_low = 0;

  always @(posedge clk) begin
    if (checks_on && hresetn_seen_low && (!ahb_hreadyout || ahb_hresp))
      fail("AHB-Lite slave not ready with OKAY during ahb_hresetn");
    hresetn_seen_low = !ahb_hresetn;
  end

  // COMMAND PORT
  int cmd_queue[$];
  int cmd_current;
  int cmd_accepts;
  int cmd_stalls;
  int cmd_stall_run;
  int cmd_longest_stall;

  initial begin
    cmd_current = -1;
    cmd_accepts = 0;
    cmd_stalls = 0;
    cmd_stall_run = 0;
    cmd_longest_stall = 0;
    cmd_valid = 0;
    cmd_data = '0;
  end

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready && checks_on) begin
      commands[cmd_current].enq_lo = cycle;
      commands[cmd_current].enq_hi = cycle;
      cmd_accepts++;
      cmd_current = -1;
      cmd_stall_run = 0;
    end else if (cmd_valid && checks_on) begin
      cmd_stalls++;
      cmd_stall_run++;
      if (cmd_stall_run > cmd_longest_stall) cmd_longest_stall = cmd_stall_run;
    end
    if (cmd_current >= 0 && !commands[cmd_current].alive) cmd_current = -1;
    while (cmd_current < 0 && cmd_queue.size() > 0) begin
      cmd_current = cmd_queue.pop_front();
      if (!commands[cmd_current].alive) cmd_current = -1;
      else cmd_data <= scoreboard::encode(cmd_current);
    end
    cmd_valid <= cmd_current >= 0;
  end

  task automatic send(int c);
    cmd_queue.push_back(c);
  endtask

  task automatic wait_sent();
    int guard = 0;
    while (cmd_queue.size() > 0 || cmd_current >= 0) begin
      @(posedge clk);
      if (++guard == 200000) begin
        fail("command port never drained");
        break;
      end
    end
  endtask

  // AHB-LITE MASTER
  semaphore ahb_lock;
  longint   ahb_addr_edge;
  longint   ahb_data_edge;
  int       ahb_waits;
  bit       ahb_aborted;

  initial begin
    ahb_lock = new(1);
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // One process drives the bus, so each call site stays small.
  bit          ahb_pending;
  int          ahb_req_kind;                        // 0 raw, 1 write, 2 read, 3 read and compare, 4 expect ERROR
  logic [31:0] ahb_req_want;
  logic [31:0] ahb_req_mask;
  bit          ahb_req_write;
  logic [31:0] ahb_req_addr;
  logic [31:0] ahb_req_wdata;
  logic [2:0]  ahb_req_size;
  logic [31:0] ahb_rsp_rdata;
  bit          ahb_rsp_error;

  initial begin
    ahb_pending = 0;
    forever begin
      wait (ahb_pending);
      ahb_rsp_rdata = '0;
      ahb_rsp_error = 0;
      ahb_aborted = 0;
      ahb_waits = 0;
      // Inputs change at the falling edge, away from the edge at which the design samples them
      @(negedge clk);
      ahb_hsel <= 1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= ahb_req_addr;
      ahb_hwrite <= ahb_req_write;
      ahb_hsize <= ahb_req_size;
      do @(posedge clk); while (!ahb_hready && ahb_hresetn);
      ahb_addr_edge = cycle;
      @(negedge clk);
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 32'(rand32());
      ahb_hwrite <= 1'(rand32());
      ahb_hwdata <= ahb_req_wdata;
      forever begin
        @(posedge clk);
        if (!ahb_hresetn) begin
          ahb_aborted = 1;
          break;
        end
        if (ahb_hresp && !ahb_hreadyout) begin
          @(posedge clk);
          if (!(ahb_hresp && ahb_hreadyout)) fail($sformatf("AHB-Lite ERROR response to %h is not two cycles", ahb_req_addr));
          ahb_rsp_error = 1;
          break;
        end
        if (ahb_hreadyout) begin
          if (ahb_hresp) fail($sformatf("AHB-Lite ERROR response to %h in one cycle", ahb_req_addr));
          ahb_rsp_rdata = ahb_hrdata;
          break;
        end
        ahb_waits++;
        if (ahb_waits == 100000) begin
          fail($sformatf("AHB-Lite transfer to %h never completed", ahb_req_addr));
          break;
        end
      end
      ahb_data_edge = cycle;
      @(negedge clk);
      ahb_hwdata <= 32'(rand32());
      case (ahb_req_kind)
        1: if (ahb_rsp_error) fail($sformatf("AHB-Lite write of %h to %h got ERROR", ahb_req_wdata, ahb_req_addr));
           else if (ahb_waits != 1)
             fail($sformatf("AHB-Lite write to %h took %0d wait states", ahb_req_addr, ahb_waits));
        2, 3: if (ahb_rsp_error) fail($sformatf("AHB-Lite read of %h got ERROR", ahb_req_addr));
              else if (ahb_waits != 1) fail($sformatf("AHB-Lite read of %h took %0d wait states", ahb_req_addr, ahb_waits));
              else if (ahb_req_kind == 3 && (ahb_rsp_rdata & ahb_req_mask) !== (ahb_req_want & ahb_req_mask))
                fail($sformatf("register %h reads %h, expected %h (mask %h)", ahb_req_addr, ahb_rsp_rdata, ahb_req_want, ahb_req_mask));
        4: if (!ahb_rsp_error)
             fail($sformatf("AHB-Lite %s of %h (size %0d) got OKAY, expected ERROR", ahb_req_write ? "write" : "read", ahb_req_addr, ahb_req_size));
        default: ;
      endcase
      ahb_pending = 0;
    end
  end

  task automatic ahb_request(int kind, bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size,
                             logic [31:0] want, logic [31:0] mask, output logic [31:0] rdata, output bit error);
    ahb_lock.get(1);
    ahb_req_kind = kind;
    ahb_req_write = write;
    ahb_req_addr = addr;
    ahb_req_wdata = wdata;
    ahb_req_size = size;
    ahb_req_want = want;
    ahb_req_mask = mask;
    ahb_pending = 1;
    wait (!ahb_pending);
    rdata = ahb_rsp_rdata;
    error = ahb_rsp_error;
    ahb_lock.put(1);
  endtask

  task automatic ahb_transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    ahb_request(0, write, addr, wdata, size, '0, '0, rdata, error);
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_request(1, 1, addr, data, 3'd2, '0, '0, unused, error);
  endtask

  task automatic reg_read(logic [31:0] addr, output logic [31:0] data);
    bit error;
    ahb_request(2, 0, addr, 32'(rand32()), 3'd2, '0, '0, data, error);
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] unused;
    bit error;
    ahb_request(3, 0, addr, 32'(rand32()), 3'd2, want, mask, unused, error);
  endtask

  task automatic reg_expect_error(bit write, logic [31:0] addr, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;
    ahb_request(4, write, addr, 32'(rand32()), size, '0, '0, unused, error);
  endtask

  function automatic string response_name(bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  // Two writes back to back, the second's address phase held through the first's data phase. The
  // master goes on with the second after an ERROR on the first, which AHB-Lite allows. A data phase
  // that has not ended after limit wait states is given up with a one-cycle bus reset, so that a
  // slave that keeps ahb_hreadyout low fails the run instead of hanging it.
  task automatic ahb_write_pair(logic [31:0] addr[2], logic [31:0] data[2], int limit,
                                output bit error[2], output int waits[2], output bit hung);
    ahb_lock.get(1);
    hung = 0;
    error = '{0, 0};
    waits = '{0, 0};
    @(negedge clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr[0];
    ahb_hwrite <= 1;
    ahb_hsize <= 3'd2;
    do @(posedge clk); while (!ahb_hready && ahb_hresetn);
    ahb_addr_edge = cycle;
    @(negedge clk);
    ahb_haddr <= addr[1];
    ahb_hwdata <= data[0];

    // data phase of each, the second's address taken at the edge that ends the first
    for (int i = 0; i < 2 && !hung; i++) begin
      forever begin
        @(posedge clk);
        if (ahb_hresp && !ahb_hreadyout) begin
          @(posedge clk);
          if (!(ahb_hresp && ahb_hreadyout)) fail($sformatf("AHB-Lite ERROR response to %h is not two cycles", addr[i]));
          error[i] = 1;
          break;
        end
        if (ahb_hreadyout) begin
          if (ahb_hresp) fail($sformatf("AHB-Lite ERROR response to %h in one cycle", addr[i]));
          break;
        end
        if (++waits[i] > limit) begin
          hung = 1;
          break;
        end
      end
      ahb_data_edge = cycle;
      @(negedge clk);
      if (i == 0) begin
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= 32'(rand32());
        ahb_hwdata <= data[1];
      end else ahb_hwdata <= 32'(rand32());
    end

    if (hung) begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_hresetn <= 0;
      @(negedge clk);
      ahb_hresetn <= 1;
      @(negedge clk);
    end
    ahb_lock.put(1);
  endtask

  // TAP DRIVER
  longint tap_capture_cycle;
  longint tap_update_cycle;

  initial begin
    tms = 1;
    tdi = 0;
    trst_n = 0;
    scan_en = 0;
    scan_in = '0;
  end

  bit tap_pending;
  bit tap_req_mode;
  bit tap_req_data;
  bit tap_rsp_data;

  initial begin
    tap_pending = 0;
    forever begin
      wait (tap_pending);
      @(negedge tck);
      tms = tap_req_mode;
      tdi = tap_req_data;
      @(posedge tck);
      tap_rsp_data = tdo;
      tap_pending = 0;
    end
  end

  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    tap_req_mode = mode;
    tap_req_data = data_in;
    tap_pending = 1;
    wait (!tap_pending);
    data_out = tap_rsp_data;
  endtask

  task automatic tap_idle(int steps = 1);
    bit unused;
    repeat (steps) tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(logic [3:0] ir);
    bit out;
    logic [3:0] captured;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, ir[i], out);
      captured[i] = out;
    end
    if (captured !== 4'b0001) fail($sformatf("TAP instruction register captured %b, expected 0001", captured));
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  // stops in Exit1-DR
  task automatic tap_dr_shift(int bits, logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    tap_capture_cycle = cycle;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], out);
      data_out[i] = out;
    end
  endtask

  // Update-DR acts on the falling edge of tck, which this returns at
  task automatic tap_dr_update();
    bit out;
    tap_step(1, 0, out);
    @(negedge tck);
    tms = 0;
    tap_update_cycle = cycle;
  endtask

  task automatic tap_dr(int bits, logic [63:0] data_in, output logic [63:0] data_out);
    tap_dr_shift(bits, data_in, data_out);
    tap_dr_update();
    @(posedge tck);
  endtask

  task automatic tap_reset(int clk_cycles = 8);
    @(negedge tck);
    #(3.0);
    trst_n = 0;
    #(80.0 > clk_cycles * period_ns ? 80.0 : clk_cycles * period_ns);
    trst_n = 1;
    tms = 0;
  endtask

  task automatic tap_idcode_check();
    logic [63:0] v;
    tap_dr(32, 64'(rand32()), v);
    if (v[31:0] !== 32'h4D46_4301) fail($sformatf("IDCODE reads %h, expected 4D464301", v[31:0]));
  endtask

  task automatic tap_bypass_check();
    logic [63:0] pattern;
    logic [63:0] v;
    pattern = 64'(rand32());
    tap_dr(16, pattern, v);
    if (v[15:0] !== {pattern[14:0], 1'b0}) fail($sformatf("BYPASS returned %h for %h", v[15:0], pattern[15:0]));
  endtask

  task automatic bist_status(output logic [10:0] status);
    logic [63:0] v;
    tap_dr(11, '0, v);
    status = v[10:0];
  endtask

  // START-UP AND SEGMENTS
  longint unsigned vsids[8];
  logic [31:0] id_value;

  task automatic wait_link(int limit = 400);
    int n = 0;
    while (!fab_link_up || !rfl_link_up) begin
      @(posedge clk);
      if (++n == limit) begin
        fail("fab_link_up or rfl_link_up never rose");
        break;
      end
    end
  endtask

  task automatic do_program_slb(int entries = 8);
    for (int i = 0; i < 8; i++) slb_valid[i] = 0;
    for (int i = 0; i < entries; i++) begin
      longint unsigned esid = i == 6 ? {32'hFEDC_BA98, 4'hF} : i == 7 ? {32'h0001_2345, 4'h2} : {32'h0001_2345, 4'(i)};
      reg_write(SLB + 16 * i, 32'(esid));
      reg_write(SLB + 16 * i + 8, 32'(vsids[i]));
      reg_write(SLB + 16 * i + 12, {24'(rand32()), vsids[i][39:32]});
      reg_write(SLB + 16 * i + 4, {1'b1, 27'(rand32()), esid[35:32]});
      slb_esid[i] = esid;
      slb_vsid[i] = vsids[i];
      slb_valid[i] = 1;
    end
    scoreboard::slb_winners();
  endtask

  task automatic power_up();
    rst_n = 0;
    ahb_hresetn = 0;
    trst_n = 0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.37);
    ahb_hresetn = 1;
    rst_n = 1;
    #(100.0);
    trst_n = 1;
    wait_link();
    @(posedge clk);
    checks_on = 1;
    reg_read(ID, id_value);
    outstanding = int'(id_value[7:0]);
    if (id_value[31:8] !== 24'h4D4643) fail($sformatf("ID reads %h", id_value));
    if (outstanding < 1 || outstanding > 60) fail($sformatf("ID gives OUTSTANDING = %0d", outstanding));
    $display("OUTSTANDING %0d from the ID register", outstanding);
    program_slb();
  endtask

  // functional reset of the given length at a random phase
  task automatic pulse_rst(int cycles = 8, bit reprogram = 1);
    #(period_ns * (0.05 + 0.9 * (rand32() % 1000) / 1000.0));
    rst_n = 0;
    u_ring_stop.junk_while_down = 1;
    #(period_ns * cycles);
    u_ring_stop.junk_while_down = 0;
    rst_n = 1;
    cmd_queue.delete();
    @(posedge clk);
    if (reprogram) begin
      wait_link();
      program_slb();
    end
  endtask

  // COMMAND BUILDERS


  // elements of the given sizes in segments 0 to 5, which share EA bits 63:32

  // With confirm set, PROXY_STATUS is polled until the command has left for the queue, because a full
  // queue keeps it waiting for an unknown time.
  task automatic send_proxy(int c, int allow = 6, bit confirm = 0);
    logic [127:0] w = scoreboard::encode(c);
    logic [31:0] status;
    reg_write(PROXY_CMD0, w[31:0]);
    reg_write(PROXY_CMD0 + 4, w[63:32]);
    reg_write(PROXY_CMD0 + 8, w[95:64]);
    reg_write(PROXY_CMD0 + 12, w[127:96]);
    commands[c].proxy = 1;
    commands[c].enq_lo = ahb_data_edge;
    if (!confirm) begin
      commands[c].enq_hi = ahb_data_edge + allow;
      return;
    end
    forever begin
      reg_read(PROXY_STATUS, status);
      if (!status[0]) break;
      repeat (range(0, 20)) @(posedge clk);
    end
    commands[c].enq_hi = ahb_addr_edge < commands[c].enq_lo + allow ? ahb_addr_edge : commands[c].enq_lo + allow;
  endtask

  // COMPLETION

  task automatic do_check_errors(logic [31:0] mask);
    logic [31:0] v;
    logic [31:0] want = '0;
    for (int g = 0; g < 32; g++) want[g] = group_error[g];
    reg_read(TAG_ERROR, v);
    if ((v & mask) !== (want & mask)) fail($sformatf("TAG_ERROR reads %h, expected %h under mask %h", v, want, mask));
    if ((v & mask) != 0) begin
      reg_write(TAG_ERROR, v & mask);
      reg_expect(TAG_ERROR, '0, v & mask);
    end
    for (int g = 0; g < 32; g++) if (mask[g]) group_error[g] = 0;
  endtask

  task automatic do_wait_done(logic [31:0] mask, int limit = 100000);
    logic [31:0] v;
    longint start = cycle;
    forever begin
      reg_read(TAG_COMPLETE, v);
      #(0.001);
      scoreboard::check_complete(v, ahb_addr_edge);
      if ((v & mask) == mask && scoreboard::group_settled(mask, ahb_addr_edge)) break;
      if (cycle - start > limit) begin
        fail($sformatf("groups %h not complete after %0d cycles (TAG_COMPLETE %h)", mask, limit, v));
        return;
      end
      repeat (range(0, 6)) @(posedge clk);
    end
    for (int c = command_base; c < command_count; c++)
      if (commands[c].alive && !commands[c].retired && mask[commands[c].group]) scoreboard::retire(c);
    do_check_errors(mask);
  endtask

  task automatic do_check_counts(logic [31:0] mask);
    logic [31:0] v;
    for (int g = 0; g < 32; g++)
      if (mask[g]) begin
        reg_read(TAG_COUNT + 4 * g, v);
        #(0.001);
        scoreboard::check_count(g, int'(v[6:0]), ahb_addr_edge);
      end
  endtask

  task automatic do_check_idle(bit protocol_error = 0);
    logic [31:0] v;
    reg_expect(QUEUE_STATUS, {10'd0, 6'(outstanding + 4), 2'd0, 6'(outstanding + 4), 1'b0, 7'd64}, 32'h003F_3F7F);
    reg_expect(TAG_COMPLETE, 32'hFFFF_FFFF);
    reg_expect(PROXY_STATUS, 0, 32'h1);
    reg_expect(TLB_STATUS, 1, 32'h3);
    reg_expect(FABRIC_STATUS, {30'd0, protocol_error, 1'b1}, 32'h3);
    for (int g = 0; g < 32; g++) reg_expect(TAG_COUNT + 4 * g, 0, 32'h7F);
  endtask

  // Composite steps run in one process, so each call site stays small.
  semaphore    step_lock;
  bit          step_pending;
  int          step_code;
  logic [31:0] step_mask;
  int          step_limit;

  initial begin
    step_lock = new(1);
    step_pending = 0;
    forever begin
      wait (step_pending);
      case (step_code)
        0: do_wait_done(step_mask, step_limit);
        1: do_check_idle(step_mask[0]);
        2: do_check_errors(step_mask);
        3: do_check_counts(step_mask);
        4: do_program_slb(step_limit);
        default: ;
      endcase
      step_pending = 0;
    end
  end

  task automatic step(int code, logic [31:0] mask, int limit);
    step_lock.get(1);
    step_code = code;
    step_mask = mask;
    step_limit = limit;
    step_pending = 1;
    wait (!step_pending);
    step_lock.put(1);
  endtask

  task automatic wait_done(logic [31:0] mask, int limit = 100000);
    step(0, mask, limit);
  endtask

  task automatic check_idle(bit protocol_error = 0);
    step(1, 32'(protocol_error), 0);
  endtask

  task automatic check_errors(logic [31:0] mask);
    step(2, mask, 0);
  endtask

  task automatic check_counts(logic [31:0] mask);
    step(3, mask, 0);
  endtask

  task automatic program_slb(int entries = 8);
    step(4, '0, entries);
  endtask

  task automatic finish_run();
    repeat (20) @(posedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  `include "mfc_tb_tests.svh"

  // MAIN
  initial begin
    string test;
    int unsigned seed;
    seed = 1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    cycle = 0;
    scoreboard::init_state(seed * 32'h9E37_79B9 + 32'h1234_5678);
    limit_cycles = 400000;
    for (int i = 0; i < 8; i++) vsids[i] = 40'(mix64(seed * 8 + i)) | 40'h1;
    @(posedge clk);
    power_up();
    case (test)
      "workload": test_workload();
      "bist": test_bist();
      "lists": test_lists();
      "translation": test_translation();
      "ordering": test_ordering();
      "errors": test_errors();
      "ahb": test_ahb();
      "reset": test_reset();
      "resets_other": test_resets_other();
      "random": test_random();
      "small": test_small();
      "counterexamples": test_counterexamples();
      "barrier": test_barrier();
      "dispatch": test_dispatch();
      "scan_mode": test_scan_mode();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
