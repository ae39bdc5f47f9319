// AHB-Lite slave with the control and status registers.
module mfc_ahb_slave (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // bus
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ahb_haddr,  // bits 11:2 decoded
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // proxy command
  output logic         proxy_valid,
  output logic [127:0] proxy_data,
  input  logic         proxy_take,

  // configuration and side effects
  output logic         dispatch_enable,
  output logic         enable_changing,
  output logic         tlb_inval,
  output logic         slb_wr_valid,
  output logic [2:0]   slb_wr_index,
  output logic [1:0]   slb_wr_word,
  output logic [31:0]  slb_wr_data,

  // status
  input  logic [6:0]   tag_count [32],
  input  logic [31:0]  tag_error,
  output logic [31:0]  tag_error_clear,
  input  logic [31:0]  busy_groups,
  input  logic [6:0]   free_queue_slots,
  input  logic [5:0]   free_get_slots,
  input  logic [5:0]   free_put_slots,
  input  logic         refill_outstanding,
  input  logic         inval_drained,
  input  logic         link_up,
  input  logic         proto_err
);

  // REGISTER MAP (word index)
  localparam logic [9:0] PROXY_CMD3 = 10'd3;
  localparam logic [9:0] PROXY_STATUS = 10'd4;
  localparam logic [9:0] TAG_COMPLETE = 10'd8;
  localparam logic [9:0] TAG_ERROR = 10'd9;
  localparam logic [9:0] QUEUE_STATUS = 10'd10;
  localparam logic [9:0] CONFIG = 10'd11;
  localparam logic [9:0] TLB_INVALIDATE = 10'd12;
  localparam logic [9:0] TLB_STATUS = 10'd13;
  localparam logic [9:0] FABRIC_STATUS = 10'd14;
  localparam logic [9:0] ID = 10'd15;
  localparam logic [31:0] ID_VALUE = {24'h4D4643, 8'(mfc_pkg::OUTSTANDING)};
  localparam logic [2:0] INVALIDATE_GUARD = 3'd4;  // cycles for the drained status to follow tlb_inval

  // BUS INTERFACE STATE
  logic       bus_reset;      // ahb_hresetn, registered
  logic       request;        // first data-phase cycle, the wait state
  logic [9:0] request_index;
  logic       request_write;
  logic [2:0] request_size;
  logic       error_first;    // first cycle of an ERROR response on the bus
  logic       write_phase;    // last data-phase cycle of a write
  logic [9:0] write_index;
  logic       live;           // the state above belongs to the current bus session
  logic       write_now;      // a write takes effect at this edge

  // FUNCTIONAL REGISTERS
  // Each word of these tables is clocked by its own gate, which lint reports as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [0:3][31:0] proxy_command;
  /* verilator lint_on MULTIDRIVEN */
  logic        proxy_pending;
  logic        protocol_error;
  logic [2:0]  invalidate_guard;
  logic [31:0] tag_complete;
  /* verilator lint_off MULTIDRIVEN */
  logic [0:7][31:0] esid_low;
  logic [4:0]  esid_high [8];  // valid, ESID bits 35:32
  logic [0:7][31:0] vsid_low;
  logic [0:7][7:0]  vsid_high;
  /* verilator lint_on MULTIDRIVEN */

  assign live = !bus_reset;
  assign write_now = live && write_phase && !rst;

  // ADDRESS PHASE
  // The address-phase inputs go straight into registers and are decoded in the wait state that
  // follows, so the decode and the read multiplexer stay off the input paths. The address
  // registers load every cycle and are only looked at while request is set.
  logic address_phase;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    request <= address_phase;
    request_index <= ahb_haddr[11:2];
    request_write <= ahb_hwrite;
    request_size <= ahb_hsize;
  end

  // DECODE
  logic mapped;
  logic proxy_address;

  assign proxy_address = request_index[9:2] == 8'd0;

  always_comb begin
    unique casez (request_index)
      10'b00_0000_0???: mapped = request_index[2:0] != 3'd5 && request_index[2:0] != 3'd6
                                 && request_index[2:0] != 3'd7;
      10'b00_0000_1???: mapped = 1'b1;
      10'b00_001?_????: mapped = 1'b1;
      10'b00_010?_????: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // BUS STATE MACHINE
  logic next_ready;
  logic next_hresp;
  logic next_error_first;
  logic next_write_phase;
  logic load_read;

  always_comb begin
    next_ready = 1'b1;
    next_hresp = 1'b0;
    next_error_first = 1'b0;
    next_write_phase = 1'b0;
    load_read = 1'b0;
    if (live && error_first) begin
      next_hresp = 1'b1;
    end else if (live && request) begin
      // A write to a proxy word while the earlier proxy command waits is refused and has no effect,
      // so that no bus transfer waits on the queue.
      if (rst || !mapped || request_size != 3'b010 || (request_write && proxy_address && proxy_pending)) begin
        next_ready = 1'b0;
        next_hresp = 1'b1;
        next_error_first = 1'b1;
      end else if (request_write) begin
        next_write_phase = 1'b1;
      end else begin
        load_read = 1'b1;
      end
    end
  end

  // A transfer that starts in this cycle takes hreadyout low for its wait state. The start term and
  // the bus reset are the only input logic in front of the bus registers. The bus reset acts on the two
  // outputs at its own edge, so that they read ready and OKAY even during a one-cycle reset, and on the
  // state from the next edge.
  always_ff @(posedge clk) begin
    bus_reset <= !ahb_hresetn;
    ahb_hreadyout <= !ahb_hresetn || (next_ready && !address_phase);
    ahb_hresp <= ahb_hresetn && next_hresp;
    error_first <= next_error_first;
    write_phase <= next_write_phase;
  end

  // DATA-PHASE ADDRESS
  logic write_index_clk;

  mfc_clock_gate u_write_index_gate (
    .clk        (clk),
    .enable     (live && request),
    .test_enable(scan_en),
    .gated_clk  (write_index_clk)
  );

  always_ff @(posedge write_index_clk) begin
    write_index <= request_index;
  end

  // READ DATA
  // A write takes effect at the edge that ends its data phase, ahead of the wait state of the
  // next transfer. A read right after a write therefore sees the new value without forwarding.
  logic [31:0] read_value;
  logic [31:0] proxy_group_mask;
  logic        proxy_write_now;
  logic        drained;

  assign proxy_write_now = write_now && write_index == PROXY_CMD3;
  assign proxy_group_mask = 32'd1 << proxy_command[0][8:4];
  assign drained = inval_drained && invalidate_guard == 3'd0 && !tlb_inval;

  always_comb begin
    read_value = '0;
    unique casez (request_index)
      10'b00_0000_00??: read_value = proxy_command[request_index[1:0]];
      PROXY_STATUS: read_value = {31'd0, proxy_pending};
      TAG_COMPLETE: read_value = tag_complete;
      TAG_ERROR: read_value = tag_error;
      QUEUE_STATUS: read_value = {10'd0, free_put_slots, 2'd0, free_get_slots, 1'b0, free_queue_slots};
      CONFIG: read_value = {31'd0, dispatch_enable};
      TLB_STATUS: read_value = {30'd0, refill_outstanding, drained};
      FABRIC_STATUS: read_value = {30'd0, protocol_error, link_up};
      ID: read_value = ID_VALUE;
      10'b00_001?_????: read_value = {25'd0, tag_count[request_index[4:0]]};
      10'b00_010?_????: begin
        unique case (request_index[1:0])
          2'd0: read_value = esid_low[request_index[4:2]];
          2'd1: read_value = {esid_high[request_index[4:2]][4], 27'd0, esid_high[request_index[4:2]][3:0]};
          2'd2: read_value = vsid_low[request_index[4:2]];
          default: read_value = {24'd0, vsid_high[request_index[4:2]]};
        endcase
      end
      default: read_value = '0;
    endcase
  end

  logic read_data_clk;

  mfc_clock_gate u_read_data_gate (
    .clk        (clk),
    .enable     (load_read),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    ahb_hrdata <= read_value;
  end

  // PROXY COMMAND
  for (genvar w = 0; w < 4; w++) begin : proxy_word
    logic proxy_word_clk;

    mfc_clock_gate u_proxy_word_gate (
      .clk        (clk),
      .enable     (rst || (write_now && write_index == 10'(w))),
      .test_enable(scan_en),
      .gated_clk  (proxy_word_clk)
    );

    always_ff @(posedge proxy_word_clk) begin
      if (rst) begin
        proxy_command[w] <= '0;
      end else begin
        proxy_command[w] <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      proxy_pending <= 1'b0;
    end else if (proxy_take) begin
      proxy_pending <= 1'b0;
    end else if (proxy_write_now) begin
      proxy_pending <= 1'b1;
    end
  end

  assign proxy_valid = proxy_pending;
  assign proxy_data = {proxy_command[3], proxy_command[2], proxy_command[1], proxy_command[0]};

  // CONFIGURATION, INVALIDATE AND FABRIC STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_enable <= 1'b1;
      tlb_inval <= 1'b0;
      invalidate_guard <= '0;
      protocol_error <= 1'b0;
    end else begin
      if (write_now && write_index == CONFIG) begin
        dispatch_enable <= ahb_hwdata[0];
      end
      tlb_inval <= write_now && write_index == TLB_INVALIDATE && ahb_hwdata[0];
      if (tlb_inval) begin
        invalidate_guard <= INVALIDATE_GUARD;
      end else if (invalidate_guard != 3'd0) begin
        invalidate_guard <= invalidate_guard - 3'd1;
      end
      if (proto_err) begin
        protocol_error <= 1'b1;
      end else if (write_now && write_index == FABRIC_STATUS && ahb_hwdata[1]) begin
        protocol_error <= 1'b0;
      end
    end
  end

  assign enable_changing = write_phase && live && write_index == CONFIG;
  assign tag_error_clear = write_now && write_index == TAG_ERROR ? ahb_hwdata : 32'd0;

  // TAG COMPLETE
  // A group reads incomplete from its proxy write until its counter returns to zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_complete <= '1;
    end else begin
      for (int g = 0; g < 32; g++) begin
        tag_complete[g] <= tag_count[g] == 7'd0 && !busy_groups[g]
                           && !((proxy_pending || proxy_write_now) && proxy_group_mask[g]);
      end
    end
  end

  // SEGMENT LOOKASIDE BUFFER
  // Dispatch holds the entries. This copy serves the register reads.
  logic [31:0] slb_value;
  logic        slb_write_now;

  assign slb_write_now = write_now && write_index[9:5] == 5'b00010;

  always_comb begin
    unique case (write_index[1:0])
      2'd1: slb_value = ahb_hwdata & 32'h8000_000F;
      2'd3: slb_value = ahb_hwdata & 32'h0000_00FF;
      default: slb_value = ahb_hwdata;
    endcase
  end

  // The esid_high words stay on clk because five flops are too few for a gate.
  for (genvar i = 0; i < 8; i++) begin : slb_entry
    logic esid_low_clk;
    logic vsid_low_clk;
    logic vsid_high_clk;

    mfc_clock_gate u_esid_low_gate (
      .clk        (clk),
      .enable     (rst || (slb_write_now && write_index[4:0] == {3'(i), 2'd0})),
      .test_enable(scan_en),
      .gated_clk  (esid_low_clk)
    );

    mfc_clock_gate u_vsid_low_gate (
      .clk        (clk),
      .enable     (rst || (slb_write_now && write_index[4:0] == {3'(i), 2'd2})),
      .test_enable(scan_en),
      .gated_clk  (vsid_low_clk)
    );

    mfc_clock_gate u_vsid_high_gate (
      .clk        (clk),
      .enable     (rst || (slb_write_now && write_index[4:0] == {3'(i), 2'd3})),
      .test_enable(scan_en),
      .gated_clk  (vsid_high_clk)
    );

    always_ff @(posedge esid_low_clk) begin
      if (rst) begin
        esid_low[i] <= '0;
      end else begin
        esid_low[i] <= ahb_hwdata;
      end
    end

    always_ff @(posedge vsid_low_clk) begin
      if (rst) begin
        vsid_low[i] <= '0;
      end else begin
        vsid_low[i] <= ahb_hwdata;
      end
    end

    always_ff @(posedge vsid_high_clk) begin
      if (rst) begin
        vsid_high[i] <= '0;
      end else begin
        vsid_high[i] <= ahb_hwdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        esid_high[i] <= '0;
      end
      slb_wr_valid <= 1'b0;
    end else begin
      slb_wr_valid <= slb_write_now;
      if (slb_write_now && write_index[1:0] == 2'd1) begin
        esid_high[write_index[4:2]] <= {ahb_hwdata[31], ahb_hwdata[3:0]};
      end
    end
    slb_wr_index <= write_index[4:2];
    slb_wr_word <= write_index[1:0];
    slb_wr_data <= slb_value;
  end

  // CHECKS
  // The checks wait for the first bus reset, because the bus state powers up unknown.
  // The flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (bus_reset) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && live) begin
      assert (!(proxy_take && proxy_write_now));
      assert (!(error_first && write_phase));
      assert (!(request && (error_first || write_phase)));
      assert (!(write_phase && proxy_pending && write_index[9:2] == 8'd0));
    end
  end

endmodule
