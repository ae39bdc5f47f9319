// Staging bank SRAM of 256 words by 128 bits with its test collar.
module mfc_ram_256x128 (
  input  logic               clk,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [127:0]       wdata,
  output logic [127:0]       rdata,
  input  logic               test_mode,
  input  logic               scan_en,
  input  mfc_pkg::bist_cmd_t bist,
  output logic               bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  mfc_ram_collar #(
    .ADDR_BITS(8),
    .WIDTH    (128)
  ) u_collar (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist       (bist),
    .bist_fail  (bist_fail),
    .macro_ce   (macro_ce),
    .macro_we   (macro_we),
    .macro_addr (macro_addr),
    .macro_wdata(macro_wdata),
    .macro_rdata(macro_rdata)
  );

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (macro_rdata)
  );

endmodule
