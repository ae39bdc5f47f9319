// List element fetch from local store into one element buffer per direction.
module mfc_list_engine (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic               scan_en,
  input  mfc_pkg::bist_cmd_t bist,
  output logic [1:0]         bist_fail,

  // list commands of the contexts
  input  logic [1:0]         start,
  input  logic [17:0]        start_address [2],   // local-store byte address, a multiple of 8
  input  logic [11:0]        start_count [2],     // elements, 1 to 2048
  input  logic [1:0]         flush,

  // elements to the contexts
  output logic [1:0]         element_valid,
  output logic [63:0]        element_data [2],
  input  logic [1:0]         element_take,

  // local-store reads
  output logic               lrd_valid,
  input  logic               lrd_ready,
  output logic [13:0]        lrd_addr,
  output logic               lrd_urgent,
  input  logic               lrd_rsp_valid,
  input  logic [127:0]       lrd_rsp_data
);

  localparam int DEPTH = 128;

  // REQUEST REGISTER
  logic       request_direction;
  logic       request_epoch;
  logic       request_low;
  logic       request_high;
  logic       request_accept;
  logic       request_free;
  logic [1:0] request_load;
  logic       last_direction;

  assign request_accept = lrd_valid && lrd_ready;
  assign request_free = !lrd_valid || lrd_ready;

  // READS ON THEIR WAY
  // Responses return in request order after a latency that back's read queue sets. Each direction keeps at most
  // one read on its way, so its responses are far enough apart for the holding register to write between them.
  logic [1:0] flight;
  logic       older;                          // direction of the earlier read when both are on their way
  logic       answer;                         // direction of this cycle's response
  logic [1:0] flight_epoch;
  logic [1:0] flight_low;
  logic [1:0] flight_high;

  assign answer = flight == 2'b11 ? older : flight[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        flight[d] <= (flight[d] && !(lrd_rsp_valid && answer == 1'(d))) || (request_accept && request_direction == 1'(d));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      older <= !request_direction;
      flight_epoch[request_direction] <= request_epoch;
      flight_low[request_direction] <= request_low;
      flight_high[request_direction] <= request_high;
    end
  end

  // CHECK ARMING
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // PER DIRECTION
  logic [1:0]  eligible;
  // Each direction loads its fetch position on a separate gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [0:1][17:0] fetch_address;
  logic [0:1][11:0] fetch_left;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]  epoch;
  logic [7:0]  available [2];

  for (genvar d = 0; d < 2; d++) begin : g_direction
    logic       active;
    logic [7:0] occupancy;                     // elements buffered or on their way
    logic [6:0] write_pointer;
    logic [6:0] read_pointer;
    logic       hold_valid;
    logic [63:0] hold_data;
    logic       response_here;
    logic       write_low;
    logic       write_high;
    logic       write_enable;
    logic [63:0] write_data;
    logic       read_enable;
    logic [6:0] read_address;
    logic       take;
    logic       single;                        // the next read carries one element
    logic [1:0] step;
    logic       restart;
    logic [7:0] held;

    assign restart = start[d] || flush[d];
    assign take = element_take[d] && element_valid[d];
    assign held = available[d];

    assign eligible[d] = active
                      && fetch_left[d] != '0
                      && occupancy <= 8'(DEPTH - 2)
                      && !(lrd_valid && request_direction == d)
                      && !flight[d]
                      && !restart;

    assign single = fetch_address[d][3] || fetch_left[d] == 12'd1;
    assign step = single ? 2'd1 : 2'd2;

    // fetch position
    always_ff @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
      end else if (start[d]) begin
        active <= 1'b1;
      end else if (flush[d]) begin
        active <= 1'b0;
      end
    end

    logic fetch_clk;

    mfc_clock_gate u_fetch_gate (
      .clk        (clk),
      .enable     (start[d] || request_load[d]),
      .test_enable(scan_en),
      .gated_clk  (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      if (start[d]) begin
        fetch_address[d] <= start_address[d];
        fetch_left[d] <= start_count[d];
      end else begin
        fetch_address[d] <= fetch_address[d] + {13'd0, step, 3'd0};
        fetch_left[d] <= fetch_left[d] - {10'd0, step};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        epoch[d] <= 1'b0;
      end else if (flush[d]) begin
        epoch[d] <= !epoch[d];
      end
    end

    // response into the buffer
    // The macro enables ignore start and flush, which reset the pointers and counts in the same cycle, to keep
    // the context's end decision off the macro pins.
    assign response_here = lrd_rsp_valid && answer == d && flight_epoch[d] == epoch[d];
    assign write_low = response_here && flight_low[d];
    assign write_high = response_here && flight_high[d];
    assign write_enable = hold_valid || write_low || write_high;
    assign write_data = hold_valid ? hold_data : write_low ? lrd_rsp_data[63:0] : lrd_rsp_data[127:64];

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        hold_valid <= 1'b0;
      end else begin
        hold_valid <= write_low && write_high;
      end
    end

    logic hold_clk;

    mfc_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (write_low && write_high),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data <= lrd_rsp_data[127:64];
    end

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        write_pointer <= '0;
      end else if (write_enable) begin
        write_pointer <= write_pointer + 7'd1;
      end
    end

    // element read
    // The head element is read again every cycle, since the macro output holds for one cycle only.
    assign read_enable = available[d] - {7'd0, take} != 8'd0;
    assign read_address = read_pointer + {6'd0, take};

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        read_pointer <= '0;
        element_valid[d] <= 1'b0;
      end else begin
        read_pointer <= read_address;
        element_valid[d] <= read_enable;
      end
    end

    // Both occupancy sums are formed before the request choice settles, which then picks one.
    logic [7:0] occupancy_kept;
    logic [7:0] occupancy_grown;

    assign occupancy_kept = occupancy - {7'd0, take};
    assign occupancy_grown = occupancy_kept + {6'd0, step};

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        available[d] <= '0;
        occupancy <= '0;
      end else begin
        available[d] <= available[d] - {7'd0, take} + {7'd0, write_enable};
        occupancy <= request_load[d] ? occupancy_grown : occupancy_kept;
      end
    end

    mfc_rf_128x64 u_elements (
      .clk       (clk),
      .wen       (write_enable),
      .waddr     (write_pointer),
      .wdata     (write_data),
      .ren       (read_enable),
      .raddr     (read_address),
      .rdata     (element_data[d]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .bist      (bist),
      .bist_fail (bist_fail[d])
    );

    // CHECKS
    a_write_port: assert property (@(posedge clk) disable iff (rst) checks_armed |-> !(hold_valid && response_here));
    a_occupancy: assert property (@(posedge clk) disable iff (rst) checks_armed |->
      occupancy <= 8'(DEPTH) && held <= occupancy);
    a_take: assert property (@(posedge clk) disable iff (rst) checks_armed |-> !element_take[d] || element_valid[d]);
  end

  // REQUEST CHOICE
  // The two directions alternate when both can fetch.
  logic pick;

  assign pick = eligible == 2'b11 ? !last_direction : eligible[1];
  assign request_load[0] = request_free && eligible[0] && !pick;
  assign request_load[1] = request_free && eligible[1] && pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      lrd_valid <= 1'b0;
      last_direction <= 1'b1;
    end else if (request_load != 2'b00) begin
      lrd_valid <= 1'b1;
      last_direction <= pick;
    end else if (lrd_ready) begin
      lrd_valid <= 1'b0;
    end
  end

  logic request_clk;

  mfc_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_load != 2'b00),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_direction <= pick;
    request_epoch <= epoch[pick];
    request_low <= !fetch_address[pick][3];
    request_high <= fetch_address[pick][3] || fetch_left[pick] != 12'd1;
    lrd_addr <= fetch_address[pick][17:4];
  end

  // The urgency follows the buffer of the direction that the pending request serves.
  always_ff @(posedge clk) begin
    if (rst) begin
      lrd_urgent <= 1'b0;
    end else begin
      lrd_urgent <= available[request_load != 2'b00 ? pick : request_direction] < 8'd8;
    end
  end

  // CHECKS
  a_response_owed: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    !lrd_rsp_valid || flight != 2'b00);

endmodule
