// Age-ordered list of the queue slots of one direction.
module mfc_age_list (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       push,
  input  logic [5:0] push_slot,
  input  logic       pop,
  output logic       head_present,
  output logic [5:0] head_slot
);

  logic [5:0] entries [64];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;
  logic [5:0] next_read_pointer;
  logic [6:0] remaining;  // entries behind the head after a pop

  assign next_read_pointer = read_pointer + 6'd1;
  assign remaining = count - {6'd0, pop};

  // ENTRIES
  logic entries_clk;

  mfc_clock_gate u_entries_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    entries[write_pointer] <= push_slot;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= next_read_pointer;
      end
      count <= remaining + {6'd0, push};
    end
  end

  // HEAD REGISTER
  // The head is kept in a register so that the ordering check and the queue read start from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_present <= 1'b0;
      head_slot <= '0;
    end else begin
      head_present <= (remaining != 7'd0) || push;
      if (pop && remaining != 7'd0) begin
        head_slot <= entries[next_read_pointer];
      end else if (remaining == 7'd0) begin
        head_slot <= push_slot;
      end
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

  assert property (@(posedge clk) disable iff (rst) checks_armed |-> !pop || head_present);
  assert property (@(posedge clk) disable iff (rst) checks_armed |-> !push || count != 7'd64 || pop);

endmodule
