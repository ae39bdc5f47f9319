module mfc_tb_local_store (
  input  logic         clk,
  input  logic         ls_rd_req_valid,
  output logic         ls_rd_req_ready,
  input  logic [13:0]  ls_rd_req_addr,
  output logic         ls_rd_rsp_valid,
  output logic [127:0] ls_rd_rsp_data,
  input  logic         ls_wr_valid,
  output logic         ls_wr_ready,
  input  logic [13:0]  ls_wr_addr,
  input  logic [127:0] ls_wr_data,
  input  logic [15:0]  ls_wr_mask
);
  import mfc_tb_pkg::*;

  logic         read_pending;
  logic [127:0] read_data;

  initial begin
    read_pending = 0;
    read_data = '0;
    ls_rd_req_ready = 0;
    ls_rd_rsp_valid = 0;
    ls_rd_rsp_data = '0;
    ls_wr_ready = 0;
  end

  always @(posedge clk) begin
    automatic longint t = cycle;

    // READ RESPONSE, TWO EDGES AFTER THE REQUEST
    ls_rd_rsp_valid <= read_pending;
    ls_rd_rsp_data <= read_pending ? read_data : rand128();
    read_pending <= 0;
    if (checks_on && ls_rd_req_valid && ls_rd_req_ready) begin
      if (!ls_read_ok[ls_rd_req_addr])
        fail($sformatf("local-store read of line %0d that no put or list in flight holds", ls_rd_req_addr));
      read_pending <= 1;
      read_data <= ls_mem[ls_rd_req_addr];
      ls_reads++;
    end

    // WRITE
    if (checks_on && ls_wr_valid && ls_wr_ready) begin
      scoreboard::ls_write(int'(ls_wr_addr), ls_wr_data, ls_wr_mask, t);
      for (int b = 0; b < 16; b++)
        if (ls_wr_mask[b]) ls_mem[ls_wr_addr][8 * b +: 8] = ls_wr_data[8 * b +: 8];
      if (count_beats) get_beat_edge.push_back(t);
    end

    ls_rd_req_ready <= chance(ls_rd_ready_pct);
    ls_wr_ready <= chance(ls_wr_ready_pct);
  end

endmodule
