// Four-way TLB of 64 sets with tag and translation macros and valid bits in flops.
module mfc_tlb (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic               scan_en,
  input  mfc_pkg::bist_cmd_t bist,
  output logic [1:0]         bist_fail,           // 0 tags, 1 translations

  input  logic               inval,

  // lookup, first stage
  input  logic               lookup_valid,
  input  logic [5:0]         lookup_set,
  input  logic [9:0]         lookup_tag,          // EA bits 27:18

  // lookup, second stage
  input  logic [39:0]        compare_vsid,

  // lookup result, third stage
  output logic               result_hit,
  output logic [51:0]        result_rpn,
  output logic [1:0]         result_perm,

  // install port of the refill
  input  logic [5:0]         install_set,
  input  logic               tag_ce,
  input  logic               tag_we,
  input  logic               xlat_ce,
  input  logic               xlat_we,
  input  logic [255:0]       install_wdata,
  output logic [255:0]       tag_rdata,
  output logic [255:0]       xlat_rdata,
  output logic [3:0]         set_valid,
  output logic [1:0]         set_pointer,
  input  logic               way_install,
  input  logic [1:0]         install_way
);

  localparam int SETS = 64;
  localparam int WAYS = 4;

  logic [WAYS-1:0] valid [SETS];
  logic [1:0]      pointer [SETS];

  // TAG MACRO
  // A way holds the VSID in bits 39:0 and EA bits 27:18 in bits 49:40.
  logic       tag_access;
  logic [5:0] tag_address;

  assign tag_access = lookup_valid || tag_ce;
  assign tag_address = tag_ce ? install_set : lookup_set;

  mfc_ram_64x256 u_tags (
    .clk       (clk),
    .ce        (tag_access),
    .we        (tag_we),
    .addr      (tag_address),
    .wdata     (install_wdata),
    .rdata     (tag_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  // SECOND STAGE
  logic        second_valid;
  logic [5:0]  second_set;
  logic [9:0]  second_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= lookup_valid;
    end
  end

  logic second_clk;

  mfc_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_set <= lookup_set;
    second_tag <= lookup_tag;
  end

  // TAG COMPARE
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_first;
  logic [WAYS-1:0] hit_way;
  logic [3:0]      second_valid_bits;

  assign second_valid_bits = valid[second_set];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_match[w] = second_valid_bits[w]
                  && tag_rdata[64*w +: 40] == compare_vsid
                  && tag_rdata[64*w + 40 +: 10] == second_tag;
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      way_first[w] = way_match[w] && !seen;
      seen = seen | way_match[w];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_hit <= 1'b0;
      hit_way <= '0;
    end else begin
      result_hit <= way_match != '0;
      hit_way <= way_first;
    end
  end

  // TRANSLATION MACRO
  // A way holds the RPN in bits 51:0 and the permissions in bits 53:52.
  logic       xlat_access;
  logic [5:0] xlat_address;

  assign xlat_access = second_valid || xlat_ce;
  assign xlat_address = xlat_ce ? install_set : second_set;

  mfc_ram_64x256 u_translations (
    .clk       (clk),
    .ce        (xlat_access),
    .we        (xlat_we),
    .addr      (xlat_address),
    .wdata     (install_wdata),
    .rdata     (xlat_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  // WAY SELECT
  always_comb begin
    result_rpn = '0;
    result_perm = '0;
    for (int w = 0; w < WAYS; w++) begin
      result_rpn = result_rpn | ({52{hit_way[w]}} & xlat_rdata[64*w +: 52]);
      result_perm = result_perm | ({2{hit_way[w]}} & xlat_rdata[64*w + 52 +: 2]);
    end
  end

  // VALID AND REPLACEMENT BITS
  assign set_valid = valid[install_set];
  assign set_pointer = pointer[install_set];

  logic valid_clk;
  logic pointer_clk;

  mfc_clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (rst || inval || way_install),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  mfc_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (rst || way_install),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  // The invalidate wins over an install in the same cycle.
  always_ff @(posedge valid_clk) begin
    if (rst || inval) begin
      for (int s = 0; s < SETS; s++) begin
        valid[s] <= '0;
      end
    end else begin
      valid[install_set][install_way] <= 1'b1;
    end
  end

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      for (int s = 0; s < SETS; s++) begin
        pointer[s] <= '0;
      end
    end else begin
      pointer[install_set] <= install_way + 2'd1;
    end
  end

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  a_tag_port: assert property (@(posedge clk) disable iff (rst) checks_armed |-> !(lookup_valid && tag_ce));
  a_xlat_port: assert property (@(posedge clk) disable iff (rst) checks_armed |-> !(second_valid && xlat_ce));

endmodule
