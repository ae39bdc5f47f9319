// Segment lookaside buffer of eight entries with one lookup port per context.
module mfc_slb (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [2:0]  wr_index,
  input  logic [1:0]  wr_word,
  input  logic [31:0] wr_data,

  input  logic [35:0] lookup_esid [2],
  output logic [1:0]  lookup_hit,
  output logic [7:0]  lookup_entry [2],   // one-hot, lowest matching entry

  input  logic [7:0]  read_entry [2],     // one-hot, registered by the context
  output logic [39:0] read_vsid [2]
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0] valid;
  // The entry words load on gated clocks of their own.
  /* verilator lint_off MULTIDRIVEN */
  logic [0:ENTRIES-1][35:0]        esid;
  logic [0:ENTRIES-1][39:0]        vsid;
  /* verilator lint_on MULTIDRIVEN */

  // ENTRY WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (wr_valid && wr_word == 2'd1) begin
      valid[wr_index] <= wr_data[31];
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic esid_clk;
    logic vsid_low_clk;
    logic vsid_high_clk;

    mfc_clock_gate u_esid_gate (
      .clk        (clk),
      .enable     (wr_valid && wr_index == 3'(i) && wr_word == 2'd0),
      .test_enable(scan_en),
      .gated_clk  (esid_clk)
    );

    mfc_clock_gate u_vsid_low_gate (
      .clk        (clk),
      .enable     (wr_valid && wr_index == 3'(i) && wr_word == 2'd2),
      .test_enable(scan_en),
      .gated_clk  (vsid_low_clk)
    );

    mfc_clock_gate u_vsid_high_gate (
      .clk        (clk),
      .enable     (wr_valid && wr_index == 3'(i) && wr_word == 2'd3),
      .test_enable(scan_en),
      .gated_clk  (vsid_high_clk)
    );

    always_ff @(posedge esid_clk) begin
      esid[i][31:0] <= wr_data;
    end

    // The four high ESID bits are too few to pay for a gate, so they keep the hold mux.
    always_ff @(posedge clk) begin
      if (wr_valid && wr_index == 3'(i) && wr_word == 2'd1) begin
        esid[i][35:32] <= wr_data[3:0];
      end
    end

    always_ff @(posedge vsid_low_clk) begin
      vsid[i][31:0] <= wr_data;
    end

    always_ff @(posedge vsid_high_clk) begin
      vsid[i][39:32] <= wr_data[7:0];
    end
  end

  // LOOKUP PORTS
  // The compare only picks the entry. Its VSID is read in the next cycle, beside the tag macro access.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [ENTRIES-1:0] match;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        match[i] = valid[i] && esid[i] == lookup_esid[p];
      end
    end

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        lookup_entry[p][i] = match[i] && !seen;
        seen = seen | match[i];
      end
    end

    assign lookup_hit[p] = |match;

    always_comb begin
      read_vsid[p] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        read_vsid[p] = read_vsid[p] | ({40{read_entry[p][i]}} & vsid[i]);
      end
    end
  end

endmodule
