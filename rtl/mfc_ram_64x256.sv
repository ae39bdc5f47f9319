// TLB SRAM of 64 words by 256 bits with its test collar.
module mfc_ram_64x256 (
  input  logic               clk,
  input  logic               ce,
  input  logic               we,
  input  logic [5:0]         addr,
  input  logic [255:0]       wdata,
  output logic [255:0]       rdata,
  input  logic               test_mode,
  input  mfc_pkg::bist_cmd_t bist,
  output logic               bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;

  mfc_ram_collar #(
    .ADDR_BITS(6),
    .WIDTH    (256)
  ) u_collar (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata),
    .test_mode  (test_mode),
    .bist       (bist),
    .bist_fail  (bist_fail),
    .macro_ce   (macro_ce),
    .macro_we   (macro_we),
    .macro_addr (macro_addr),
    .macro_wdata(macro_wdata),
    .macro_rdata(macro_rdata)
  );

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (macro_rdata)
  );

endmodule
