  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;

  localparam realtime TCK_PERIOD = 40.0;

  // TAP ACCESS
  // One tck cycle from a falling edge to the next. tms and tdi change with the falling edge
  // and tdo, which the TAP drives from the falling edge, is taken just before the rising edge.
  task automatic tap_step(input logic mode, input logic data, output logic out);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2);
    out = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  // trst_n is held for two tck cycles, which also covers eight clk cycles, and is released in
  // the middle of the low phase, away from the negative-edge flops of the TAP.
  task automatic tap_reset();
    logic unused;
    trst_n = 1'b0;
    repeat (2) tap_step(1'b1, 1'b0, unused);
    #(TCK_PERIOD / 4);
    trst_n = 1'b1;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      fail($sformatf("TAP instruction register captured %b, expected 0001", captured));
    end
  endtask

  // The update acts on the falling edge that ends the Update-DR step, so data_updated is
  // raised there for the caller.
  event data_updated;

  task automatic tap_data(input int width, input logic [63:0] data, output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    -> data_updated;
    tap_step(1'b0, 1'b0, unused);
  endtask
