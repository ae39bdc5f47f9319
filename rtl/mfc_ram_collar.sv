// Test collar of a single-port SRAM macro.
module mfc_ram_collar #(
  parameter int ADDR_BITS = 8,
  parameter int WIDTH = 128
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  mfc_pkg::bist_cmd_t   bist,
  output logic                 bist_fail,
  output logic                 macro_ce,
  output logic                 macro_we,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [WIDTH-1:0]     macro_wdata,
  input  logic [WIDTH-1:0]     macro_rdata
);

  localparam int CONTROL_BITS = ADDR_BITS + 2;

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
  // The functional enable is dropped in test mode to keep scan shifting from
  // writing the macro.
  assign macro_ce = engine_selected ? (command.valid && in_range) : (ce && !test_mode);
  assign macro_we = engine_selected ? command.write : we;
  assign macro_addr = engine_selected ? command.addr[ADDR_BITS-1:0] : addr;
  assign macro_wdata = engine_selected ? {WIDTH{command.pattern}} : wdata;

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
  // Scan sees the write data folded with the enables and the address. The
  // write enable and address are taken from the macro's own pin nets, after
  // the engine mux, because synthesis otherwise merges the fold into the
  // mux ahead of it and leaves a fault on the macro side unobserved.
  assign control = {ce, macro_we, macro_addr};

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      fold[i] = control[i % CONTROL_BITS];
    end
  end

  mfc_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (test_mode && (ce || we)),
    .test_enable(scan_en),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass <= wdata ^ fold;
  end

  assign rdata = test_mode ? bypass : macro_rdata;

endmodule
