  // REGISTER MAP
  localparam logic [31:0] ID = 32'h03C;
  localparam logic [31:0] SLB = 32'h100;       // entry i at SLB + 16 i
  localparam logic [31:0] ID_MASK = 32'hFFFF_FF00;
  localparam logic [31:0] ID_VALUE = 32'h4D46_4300;

  // TRAFFIC SETTINGS
  localparam int COMMAND_BYTES = 2048;
  localparam int FABRIC_LATENCY = 24;          // request to its first return
  localparam int ACK_DELAY = 8;                // last put beat to its acknowledgement
  localparam int CREDIT_DELAY = 2;
  localparam int WALKER_LATENCY = 6;
  localparam int BUS_WAIT_LIMIT = 64;
  localparam logic [35:0] ESID = 36'h0_0001_2345;
  localparam logic [39:0] VSID = 40'h00_A5C3_0F01;

  // EDGE COUNT
  longint cycle;
  longint bus_reset_edge = -1;                 // last edge that sampled ahb_hresetn low
  event counted;

  always @(posedge clk) begin
    cycle++;
    if (ahb_hresetn === 1'b0) begin
      bus_reset_edge = cycle;
    end
    -> counted;
  end

  task automatic wait_edge(input longint edge_number);
    while (cycle < edge_number) begin
      @(counted);
    end
  endtask

  // PROGRESS
  typedef struct {
    longint commands;
    longint ls_reads;
    longint ls_writes;
    longint fab_requests;
    longint put_beats;
    longint get_beats;
    longint refills;
  } progress_t;

  progress_t progress;

  // NEIGHBOURS
  // Each model acts at the falling edge of clk. It reads the registered outputs that the next
  // rising edge samples and drives its inputs for that edge, so every handshake is known half a
  // cycle before the edge that completes it.
  bit traffic;

  // Gets and puts take turns, each in a page of its own and spread over the tag groups
  function automatic logic [127:0] command_word(input longint number);
    logic [127:0] word;
    int slot;
    slot = int'(number % 64);
    word = '0;
    word[0] = number[0];
    word[8:4] = 5'(number);
    word[30:16] = 15'(COMMAND_BYTES);
    word[49:32] = 18'(slot * COMMAND_BYTES);
    word[127:64] = {ESID, 16'(slot), 12'h000};
    return word;
  endfunction

  function automatic logic [127:0] line_data(input logic [31:0] line);
    return {4{line ^ 32'h5A5A_0000}};
  endfunction

  // Command port
  longint next_command;

  always @(negedge clk) begin
    if (traffic) begin
      cmd_valid = 1'b1;
      cmd_data = command_word(next_command);
      if (cmd_ready === 1'b1) begin
        progress.commands++;
        next_command++;
      end
    end
  end

  // Local store
  logic [1:0]  read_due = '0;
  logic [13:0] read_line [2] = '{default: '0};

  always @(negedge clk) begin
    if (traffic) begin
      ls_rd_req_ready = 1'b1;
      ls_wr_ready = 1'b1;
      ls_rd_rsp_valid = read_due[1];
      ls_rd_rsp_data = line_data(32'(read_line[1]));
      read_due[1] = read_due[0];
      read_line[1] = read_line[0];
      read_due[0] = ls_rd_req_valid === 1'b1;
      read_line[0] = ls_rd_req_addr;
      if (read_due[0]) begin
        progress.ls_reads++;
      end
      if (ls_wr_valid === 1'b1) begin
        progress.ls_writes++;
      end
    end
  end

  // Ring stop
  // The credits come back as single pulses in order of their due edge. While fab_link_up is low
  // every return owed is dropped, and the full credit counts follow its rise.
  typedef struct {
    longint       due;
    logic [6:0]   tag;
    logic [2:0]   beat;
    logic [127:0] data;
  } fabric_return_t;

  int full_request_credits = 8;
  int full_data_credits = 16;

  fabric_return_t get_returns [$];
  fabric_return_t put_acks [$];
  longint request_credits [$];
  longint data_credits [$];
  bit     link_known;

  always @(negedge clk) begin
    longint coming;
    fabric_return_t item;
    coming = cycle + 1;
    if (!traffic) begin
      link_known = 1'b0;
    end else if (fab_link_up !== 1'b1) begin
      link_known = 1'b0;
      get_returns.delete();
      put_acks.delete();
      request_credits.delete();
      data_credits.delete();
      fab_req_credit = 1'b0;
      fab_wd_credit = 1'b0;
      fab_rsp_valid = 1'b0;
      fab_ack_valid = 1'b0;
    end else begin
      if (!link_known) begin
        link_known = 1'b1;
        repeat (full_request_credits) request_credits.push_back(coming);
        repeat (full_data_credits) data_credits.push_back(coming);
      end

      // Returns for the coming edge
      fab_req_credit = request_credits.size() > 0 && request_credits[0] <= coming;
      if (fab_req_credit) begin
        void'(request_credits.pop_front());
      end
      fab_wd_credit = data_credits.size() > 0 && data_credits[0] <= coming;
      if (fab_wd_credit) begin
        void'(data_credits.pop_front());
      end
      fab_rsp_valid = get_returns.size() > 0 && get_returns[0].due <= coming;
      if (fab_rsp_valid) begin
        item = get_returns.pop_front();
        fab_rsp_tag = item.tag;
        fab_rsp_beat = item.beat;
        fab_rsp_data = item.data;
        progress.get_beats++;
      end
      fab_ack_valid = put_acks.size() > 0 && put_acks[0].due <= coming;
      if (fab_ack_valid) begin
        item = put_acks.pop_front();
        fab_ack_tag = item.tag;
      end

      // Requests and put data sampled at the coming edge
      if (fab_req_valid === 1'b1) begin
        logic [63:0] last_byte;
        longint due;
        progress.fab_requests++;
        request_credits.push_back(coming + CREDIT_DELAY);
        last_byte = fab_req_addr + 64'(fab_req_len) - 64'd1;
        if (fab_req_write === 1'b0) begin
          due = coming + FABRIC_LATENCY;
          for (int beat = fab_req_addr[6:4]; beat <= last_byte[6:4]; beat++) begin
            if (get_returns.size() > 0 && due <= get_returns[$].due) begin
              due = get_returns[$].due + 1;
            end
            item.due = due;
            item.tag = fab_req_tag;
            item.beat = 3'(beat);
            item.data = line_data({fab_req_addr[31:7], 3'(beat), 4'h0});
            get_returns.push_back(item);
            due++;
          end
        end
      end
      if (fab_wd_valid === 1'b1) begin
        progress.put_beats++;
        data_credits.push_back(coming + CREDIT_DELAY);
        if (fab_wd_last === 1'b1) begin
          item.due = coming + ACK_DELAY;
          if (put_acks.size() > 0 && item.due <= put_acks[$].due) begin
            item.due = put_acks[$].due + 1;
          end
          item.tag = fab_wd_tag;
          put_acks.push_back(item);
        end
      end
    end
  end

  // Table walker
  // One refill is outstanding at a time. The answer echoes the request and allows both
  // directions.
  typedef enum {
    WALKER_IDLE,
    WALKER_BUSY,
    WALKER_ANSWER
  } walker_state_t;

  walker_state_t walker_state;
  int            walker_wait;
  logic [39:0]   walker_vsid = '0;
  logic [15:0]   walker_page = '0;

  always @(negedge clk) begin
    if (!traffic) begin
      walker_state = WALKER_IDLE;
    end else if (rfl_link_up !== 1'b1) begin
      walker_state = WALKER_IDLE;
      rfl_req_ready = 1'b0;
      rfl_rsp_valid = 1'b0;
    end else begin
      if (walker_state == WALKER_BUSY && --walker_wait == 0) begin
        walker_state = WALKER_ANSWER;
      end
      rfl_req_ready = walker_state == WALKER_IDLE;
      rfl_rsp_valid = walker_state == WALKER_ANSWER;
      rfl_rsp_vsid = walker_vsid;
      rfl_rsp_page = walker_page;
      rfl_rsp_rpn = {12'h001, walker_vsid[23:0], walker_page};
      rfl_rsp_perm = 2'b11;
      rfl_rsp_fault = 1'b0;
      if (rfl_rsp_valid && rfl_rsp_ready === 1'b1) begin
        walker_state = WALKER_IDLE;
      end else if (rfl_req_ready && rfl_req_valid === 1'b1) begin
        walker_vsid = rfl_req_vsid;
        walker_page = rfl_req_page;
        walker_wait = WALKER_LATENCY;
        walker_state = WALKER_BUSY;
        progress.refills++;
      end
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time, so the address phase always meets a ready bus. A transfer returns at
  // the falling edge before the edge that completes it, and the next one starts at the falling
  // edge after that.
  typedef struct {
    bit          write;
    longint      address_edge;
    longint      end_edge;
    int          waits;
    bit          error;
    bit          error_first;                   // ERROR seen with hreadyout low
    bit          aborted;                       // ahb_hresetn cut the transfer
    logic [31:0] data;
  } bus_result_t;

  always @(ahb_hreadyout) begin
    if (traffic) begin
      ahb_hready = ahb_hreadyout;
    end
  end

  task automatic bus_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                              output bus_result_t result);
    result = '{write: write, address_edge: -1, end_edge: -1, data: 'x, default: 0};
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk);
    end
    result.address_edge = cycle + 1;

    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    forever begin
      if (bus_reset_edge >= result.address_edge) begin
        result.aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        result.error = ahb_hresp !== 1'b0;
        result.data = ahb_hrdata;
        result.end_edge = cycle + 1;
        break;
      end
      if (ahb_hresp === 1'b1) begin
        result.error_first = 1'b1;
      end
      result.waits++;
      if (result.waits == BUS_WAIT_LIMIT) begin
        fail($sformatf("AHB-Lite transfer to %h still waiting after %0d cycles", address, result.waits));
        break;
      end
      @(negedge clk);
    end
  endtask

  function automatic bit bus_okay(input bus_result_t result, input bit write);
    return !result.aborted && !result.error && result.waits == 1 && result.end_edge >= 0
           && (write || !$isunknown(result.data));
  endfunction

  function automatic string bus_outcome(input bus_result_t result);
    if (result.aborted) begin
      return "aborted by ahb_hresetn";
    end
    return $sformatf("%s after %0d wait states, address phase at edge %0d%s",
                     result.error ? "ERROR" : "OKAY", result.waits, result.address_edge,
                     result.write || result.error ? "" : $sformatf(", data %h", result.data));
  endfunction

  // Entry 0 maps the commands' segment, and its valid bit is written last
  task automatic program_slb(output bus_result_t first, output bit okay);
    logic [31:0] addresses [4];
    logic [31:0] values [4];
    bus_result_t result;
    addresses = '{SLB, SLB + 8, SLB + 12, SLB + 4};
    values = '{ESID[31:0], VSID[31:0], {24'd0, VSID[39:32]}, {1'b1, 27'd0, ESID[35:32]}};
    okay = 1'b1;
    for (int word = 0; word < 4; word++) begin
      bus_transfer(1'b1, addresses[word], values[word], result);
      okay &= bus_okay(result, 1'b1);
      if (word == 0) begin
        first = result;
      end
    end
  endtask
