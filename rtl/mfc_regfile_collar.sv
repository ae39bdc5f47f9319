// Test collar of a two-port register file macro.
module mfc_regfile_collar #(
  parameter int ADDR_BITS = 6,
  parameter int WIDTH = 64
) (
  input  logic                 clk,
  input  logic                 wen,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [WIDTH-1:0]     rdata,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  mfc_pkg::bist_cmd_t   bist,
  output logic                 bist_fail,
  output logic                 macro_wen,
  output logic [ADDR_BITS-1:0] macro_waddr,
  output logic [WIDTH-1:0]     macro_wdata,
  output logic                 macro_ren,
  output logic [ADDR_BITS-1:0] macro_raddr,
  input  logic [WIDTH-1:0]     macro_rdata
);

  localparam int CONTROL_BITS = 2 * ADDR_BITS + 2;

  mfc_pkg::bist_cmd_t      command;   // broadcast, registered at the macro
  logic                    in_range;
  logic                    engine_selected;
  logic                    check;     // read data of the engine returns
  logic                    expected;
  logic [CONTROL_BITS-1:0] control;
  logic [WIDTH-1:0]        fold;
  logic [WIDTH-1:0]        bypass;
  logic                    bypass_clk;

  // ENGINE COMMAND
  always_ff @(posedge clk) begin
    command <= bist;
  end

  if (ADDR_BITS < 8) begin : g_partial
    assign in_range = ~|command.addr[7:ADDR_BITS];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // ENGINE SELECT
  // Kit buffer so that the BIST mode's case analysis has one leaf pin to name
  BUFx2_ASAP7_75t_R u_engine_buffer (
    .A(command.en),
    .Y(engine_selected)
  );

  // MACRO INPUTS
  // The engine writes through the write port and reads through the read
  // port. Functional enables are dropped in test mode to keep scan shifting
  // from writing the macro.
  assign macro_wen = engine_selected ? (command.valid && in_range && command.write) : (wen && !test_mode);
  assign macro_waddr = engine_selected ? command.addr[ADDR_BITS-1:0] : waddr;
  assign macro_wdata = engine_selected ? {WIDTH{command.pattern}} : wdata;
  assign macro_ren = engine_selected ? (command.valid && in_range && !command.write) : (ren && !test_mode);
  assign macro_raddr = engine_selected ? command.addr[ADDR_BITS-1:0] : raddr;

  // COMPARE
  always_ff @(posedge clk) begin
    check <= command.en && command.valid && in_range && !command.write;
    expected <= command.pattern;
  end

  always_ff @(posedge clk) begin
    if (command.clear) begin
      bist_fail <= 1'b0;
    end else if (check && (|(macro_rdata ^ {WIDTH{expected}}))) begin
      bist_fail <= 1'b1;
    end
  end

  // TEST-MODE BYPASS
  // Scan sees the write data folded with both addresses and enables, so a
  // fault on any functional input of the macro reaches a scan flop.
  assign control = {wen, ren, waddr, raddr};

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      fold[i] = control[i % CONTROL_BITS];
    end
  end

  mfc_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (test_mode && (wen || ren)),
    .test_enable(scan_en),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass <= wdata ^ fold;
  end

  assign rdata = test_mode ? bypass : macro_rdata;

endmodule
