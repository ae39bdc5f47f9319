// List register file of 128 words by 64 bits with its test collar.
module mfc_rf_128x64 (
  input  logic               clk,
  input  logic               wen,
  input  logic [6:0]         waddr,
  input  logic [63:0]        wdata,
  input  logic               ren,
  input  logic [6:0]         raddr,
  output logic [63:0]        rdata,
  input  logic               test_mode,
  input  logic               scan_en,
  input  mfc_pkg::bist_cmd_t bist,
  output logic               bist_fail
);

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_rdata;

  mfc_regfile_collar #(
    .ADDR_BITS(7),
    .WIDTH    (64)
  ) u_collar (
    .clk        (clk),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist       (bist),
    .bist_fail  (bist_fail),
    .macro_wen  (macro_wen),
    .macro_waddr(macro_waddr),
    .macro_wdata(macro_wdata),
    .macro_ren  (macro_ren),
    .macro_raddr(macro_raddr),
    .macro_rdata(macro_rdata)
  );

  // Both ports run on clk and every word is written whole
  fakeregfile_128x64 u_macro (
    .wclk     (clk),
    .rclk     (clk),
    .wen_in   (macro_wen),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in ({64{1'b1}}),
    .ren_in   (macro_ren),
    .raddr_in (macro_raddr),
    .rdata_out(macro_rdata)
  );

endmodule
