`timescale 1ns/1ps

module mfc_gate_bist_tb;

  `include "mfc_gate_bench.svh"
  `include "mfc_gate_tap.svh"

  localparam realtime CLK_PERIOD = 1.072;
  localparam longint BIST_LIMIT = 50000;      // clk cycles from the run bit's update
  localparam int LINK_LIMIT = 64;             // clk cycles for fab_link_up to follow the hold
  localparam logic [31:0] IDCODE_VALUE = 32'h4D46_4301;

  // Fail flags in the order of MBIST_STATUS bits 10:1
  localparam string MACROS [10] = '{"queue 0", "queue 1", "list 0", "list 1", "TLB tags",
                                    "TLB translations", "get bank 0", "get bank 1", "put bank 0",
                                    "put bank 1"};

  // CLOCK
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  task automatic wait_link(input logic level, input string event_name);
    for (int waited = 0; fab_link_up !== level; waited++) begin
      if (waited == LINK_LIMIT) begin
        fail($sformatf("fab_link_up is %b %0d cycles after %s", fab_link_up, LINK_LIMIT, event_name));
        return;
      end
      @(posedge clk);
    end
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] captured;
    longint started;
    longint done_at;
    logic [10:0] status;

    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_inputs(1'b0);

    // Resets
    repeat (2) @(negedge clk);
    ahb_hresetn = 1'b1;
    tap_reset();
    rst_n = 1'b1;
    wait_link(1'b1, "the reset");

    tap_data(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h, expected %h", captured[31:0], IDCODE_VALUE));
    end

    // Run
    tap_instruction(IR_MBIST_CTRL);
    fork
      tap_data(1, 64'd1, captured);
      begin
        @(data_updated);
        started = cycle;
      end
    join
    wait_link(1'b0, "the run bit was set");

    // Poll
    tap_instruction(IR_MBIST_STATUS);
    status = '0;
    done_at = -1;
    while (done_at < 0 && cycle - started <= BIST_LIMIT) begin
      tap_data(11, '0, captured);
      status = captured[10:0];
      if ($isunknown(status)) begin
        break;
      end
      if (status[0]) begin
        done_at = cycle;
      end
    end

    // Release
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'd0, captured);
    wait_link(1'b1, "the run bit was cleared");

    // Verdict
    $display("MBIST_STATUS %b (done %b, fail flags %b)", status, status[0], status[10:1]);
    if ($isunknown(status)) begin
      fail("MBIST_STATUS holds X");
    end else if (done_at < 0) begin
      fail($sformatf("MBIST not done %0d clk cycles after the run bit was set", cycle - started));
    end else begin
      $display("MBIST done read %0d clk cycles after the run bit was set", done_at - started);
      if (done_at - started > BIST_LIMIT) begin
        fail($sformatf("MBIST took over %0d clk cycles", BIST_LIMIT));
      end
      for (int macro = 0; macro < 10; macro++) begin
        if (status[macro + 1]) begin
          fail($sformatf("MBIST fail flag of %s", MACROS[macro]));
        end
      end
    end
    if (failures == 0) begin
      $display("gate bist: PASS");
    end else begin
      $display("gate bist: FAIL");
    end
    $finish;
  end

endmodule
