`timescale 1ns/1ps

module mfc_gate_reset_tb;

  `include "mfc_gate_bench.svh"

  localparam realtime CLK_PERIOD = 1.072;
  localparam realtime TCK_PERIOD = 40.0;
  localparam int RST_CYCLES = 8;             // minimum lengths
  localparam int BUS_RESET_CYCLES = 1;
  localparam int TAP_RESET_TCK_CYCLES = 2;
  localparam int CHECK_CYCLES = 1024;        // clk cycles checked after the last release
  localparam int REPORTED_UNKNOWNS = 3;

  // CONTROL OUTPUTS
  // Bit i of controls is CONTROL_NAMES[i]. Each is checked from the release of the reset
  // that owns it: rst_n for the core's handshakes and links, ahb_hresetn for the bus
  // response, trst_n for tdo. tdo has no enable and drives 0 outside the shift states.
  localparam int CONTROLS = 12;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "cmd_ready", "ls_rd_req_valid", "ls_wr_valid", "fab_link_up", "fab_req_valid",
    "fab_wd_valid", "rfl_link_up", "rfl_req_valid", "rfl_rsp_ready", "ahb_hreadyout",
    "ahb_hresp", "tdo"};
  localparam int FUNCTIONAL = 0, BUS = 1, TAP = 2;
  localparam int CONTROL_RESET [CONTROLS] = '{
    FUNCTIONAL, FUNCTIONAL, FUNCTIONAL, FUNCTIONAL, FUNCTIONAL, FUNCTIONAL, FUNCTIONAL,
    FUNCTIONAL, FUNCTIONAL, BUS, BUS, TAP};
  localparam string RESET_NAMES [3] = '{"rst_n", "ahb_hresetn", "trst_n"};

  wire [CONTROLS-1:0] controls = {tdo, ahb_hresp, ahb_hreadyout, rfl_rsp_ready, rfl_req_valid,
                                  rfl_link_up, fab_wd_valid, fab_req_valid, fab_link_up,
                                  ls_wr_valid, ls_rd_req_valid, cmd_ready};

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #(TCK_PERIOD / 8);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // CHECKS
  bit released [3];
  bit checking;
  int samples [CONTROLS];
  int unknowns [CONTROLS];

  task automatic sample(input int index);
    if (!checking || !released[CONTROL_RESET[index]]) begin
      return;
    end
    samples[index]++;
    if ($isunknown(controls[index])) begin
      if (unknowns[index] < REPORTED_UNKNOWNS) begin
        $display("%0.3f ns: %s is %b after %s", $realtime, CONTROL_NAMES[index], controls[index],
                 RESET_NAMES[CONTROL_RESET[index]]);
      end
      unknowns[index]++;
    end
  endtask

  // Outputs are taken a quarter cycle after the falling edge, behind any release at that edge
  always @(negedge clk) begin
    #(CLK_PERIOD / 4);
    for (int index = 0; index < CONTROLS; index++) begin
      if (CONTROL_RESET[index] != TAP) begin
        sample(index);
      end
    end
  end

  always @(posedge tck) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (CONTROL_RESET[index] == TAP) begin
        sample(index);
      end
    end
  end

  // Payload is checked only while its valid is high, which an idle block never raises.
  // ahb_hrdata counts only in the data phase of a read and scan_out only in shift, and
  // neither occurs here.
  task automatic check_payload(input string name, input logic valid, input logic unknown);
    if (valid === 1'b1 && unknown) begin
      fail($sformatf("%0.3f ns: %s is unknown while its valid is high", $realtime, name));
    end
  endtask

  always @(negedge clk) begin
    #(CLK_PERIOD / 4);
    if (checking && released[FUNCTIONAL]) begin
      check_payload("ls_rd_req_addr", ls_rd_req_valid, $isunknown(ls_rd_req_addr));
      check_payload("ls_wr_addr, ls_wr_data, ls_wr_mask", ls_wr_valid,
                    $isunknown({ls_wr_addr, ls_wr_data, ls_wr_mask}));
      check_payload("fab_req_write, fab_req_addr, fab_req_len, fab_req_tag", fab_req_valid,
                    $isunknown({fab_req_write, fab_req_addr, fab_req_len, fab_req_tag}));
      check_payload("fab_wd_tag, fab_wd_beat, fab_wd_data, fab_wd_strb, fab_wd_last",
                    fab_wd_valid,
                    $isunknown({fab_wd_tag, fab_wd_beat, fab_wd_data, fab_wd_strb, fab_wd_last}));
      check_payload("rfl_req_vsid, rfl_req_page", rfl_req_valid,
                    $isunknown({rfl_req_vsid, rfl_req_page}));
    end
  end

  // SEQUENCE
  // The block starts from X with every reset released and its payload inputs X. The three
  // resets are then asserted together and each is held for its minimum length.
  initial begin
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    idle_inputs(1'bx);
    checking = 1'b1;

    repeat (4) @(negedge tck);
    #(TCK_PERIOD / 4);
    fork
      begin
        rst_n = 1'b0;
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        released[FUNCTIONAL] = 1'b1;
      end
      begin
        ahb_hresetn = 1'b0;
        repeat (BUS_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        ahb_hresetn = 1'b1;
        released[BUS] = 1'b1;
      end
      begin
        trst_n = 1'b0;
        repeat (TAP_RESET_TCK_CYCLES) @(posedge tck);
        @(negedge tck);
        #(TCK_PERIOD / 4);
        trst_n = 1'b1;
        released[TAP] = 1'b1;
      end
    join
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    // Summary
    $display("samples  unknown  last  output, checked after");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%7d  %7d     %b  %s, %s", samples[index], unknowns[index], controls[index],
               CONTROL_NAMES[index], RESET_NAMES[CONTROL_RESET[index]]);
      if (unknowns[index] > 0) begin
        fail($sformatf("%s is unknown after %s", CONTROL_NAMES[index],
                       RESET_NAMES[CONTROL_RESET[index]]));
      end
      if (samples[index] == 0) begin
        fail($sformatf("%s was never checked", CONTROL_NAMES[index]));
      end
    end
    if (failures == 0) begin
      $display("gate reset: PASS");
    end else begin
      $display("gate reset: FAIL");
    end
    $finish;
  end

endmodule
