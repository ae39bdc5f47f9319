// Dispatch context of one direction that translates a command and cuts it into transfers.
module mfc_context #(
  parameter bit DIRECTION = 1'b0              // 0 get, 1 put
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // queue head
  input  logic         head_valid,
  output logic         take_request,
  input  logic         take,                  // D0
  input  logic         qrd_valid,             // D1
  input  logic [5:0]   qrd_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] qrd_data,              // bits 15:2, 31 and 63:50 are not decoded here
  /* verilator lint_on UNUSEDSIGNAL */

  // lookup
  output logic         lookup_request,
  output logic         lookup_fresh,          // the command word is on qrd_data this cycle
  output logic [63:12] lookup_ea,
  input  logic         lookup_grant,
  input  logic         slb_hit,
  input  logic [7:0]   slb_entry,
  output logic [7:0]   slb_select,            // entry of the lookup in its second stage
  input  logic [39:0]  slb_vsid,              // VSID of slb_select
  input  logic         tlb_hit,
  input  logic [51:0]  tlb_rpn,
  input  logic [1:0]   tlb_perm,
  input  logic         tlb_inval,

  // refill
  output logic         miss_request,
  output logic [39:0]  miss_vsid,
  output logic [15:0]  miss_page,
  input  logic         miss_grant,
  input  logic         refill_done,
  input  logic         refill_fault,

  // list elements
  output logic         list_start,
  output logic [17:0]  list_address,
  output logic [11:0]  list_count,
  output logic         list_flush,
  input  logic         element_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  element_data,          // bits 63:47 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         element_take,

  // transfers
  output logic         xfer_valid,
  input  logic         xfer_ready,
  output logic [5:0]   xfer_qslot,
  output logic [63:0]  xfer_addr,
  output logic [17:0]  xfer_lsa,
  output logic [7:0]   xfer_len,

  // command end
  output logic         ctx_end_valid,
  output logic [5:0]   ctx_end_slot,
  output logic         ctx_end_err
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    ELEMENT,
    WORK,
    MISS,
    REFILL
  } state_t;

  state_t state;
  logic   fetching;                           // state is FETCH, as a flop of its own for the wide selects

  // RULES
  function automatic logic size_legal(input logic [14:0] size, input logic [3:0] ea_low, input logic [3:0] lsa_low);
    logic narrow;
    logic wide;
    narrow = ((size == 15'd1)
          || (size == 15'd2 && ea_low[0] == 1'b0)
          || (size == 15'd4 && ea_low[1:0] == 2'b00)
          || (size == 15'd8 && ea_low[2:0] == 3'b000))
         && lsa_low == ea_low;
    wide = size[3:0] == 4'd0
         && size != 15'd0
         && (!size[14] || size[13:0] == 14'd0)
         && ea_low == 4'd0
         && lsa_low == 4'd0;
    return narrow || wide;
  endfunction

  // COMMAND WORD
  logic         command_list;
  logic [14:0]  command_size;
  logic [17:0]  command_lsa;
  logic [63:0]  command_ea;
  logic [17:0]  command_list_address;
  logic         plain_legal;
  logic         list_legal;

  assign command_list = qrd_data[1];
  assign command_size = qrd_data[30:16];
  assign command_lsa = qrd_data[49:32];
  assign command_ea = qrd_data[127:64];
  assign command_list_address = qrd_data[81:64];
  assign plain_legal = size_legal(command_size, command_ea[3:0], command_lsa[3:0]);
  assign list_legal = command_size[2:0] == 3'd0
                   && command_size != 15'd0
                   && (!command_size[14] || command_size[13:0] == 14'd0)
                   && command_list_address[2:0] == 3'd0;

  // LIST ELEMENT
  logic [14:0] element_size;
  logic        element_legal;
  logic [13:0] element_line;

  assign element_size = element_data[46:32];
  assign element_legal = size_legal(element_size, element_data[3:0], element_data[3:0]);

  // CURRENT POSITION
  logic [5:0]  slot;
  logic        list_mode;
  logic [31:0] ea_high;                       // EA bits 63:32 of list elements
  logic [63:0] ea;
  logic [17:0] lsa;
  logic [14:0] remaining;                     // bytes left in the command or element
  logic [11:0] elements_left;                 // elements not yet taken

  // The next element starts on the line after the bytes of the previous one.
  logic [13:0] line_after;

  assign line_after = lsa[17:4] + 14'd1;
  assign element_line = lsa[3:0] != 4'd0 ? line_after : lsa[17:4];

  // HELD TRANSLATION
  logic        held_valid;
  logic [31:12] held_page;
  logic [51:0] held_rpn;
  logic        translated;

  assign translated = held_valid && held_page == ea[31:12];

  // LOOKUP STAGES
  logic        lookup_second;
  logic        lookup_third;
  logic        slb_found;
  logic        perm_ok;

  assign perm_ok = DIRECTION ? tlb_perm[1] : tlb_perm[0];

  // TRANSFER
  logic [7:0]  room;
  logic [7:0]  length;
  logic        xfer_take;
  logic        last_piece;
  logic        command_done;

  assign room = 8'd128 - {1'b0, ea[6:0]};
  assign length = remaining < {7'd0, room} ? remaining[7:0] : room;
  assign xfer_take = xfer_valid && xfer_ready;

  // A transfer ends inside its 128-byte block, so only one that fills the block to its end carries into
  // EA bit 7. The carry is kept with the transfer to keep the low sum off the upper increment.
  logic       block_end;
  logic [6:0] block_next;

  assign block_next = ea[6:0] + xfer_len[6:0];

  // The page number's increment is registered one cycle ahead in two halves, so a page crossing only
  // selects it. The next transfer is taken two cycles after any change of the page number at the earliest.
  logic [31:12] page_low_next;
  logic         page_low_full;
  logic [63:32] page_high_next;
  logic [63:12] page_next;
  logic [5:0]   block_upper_next;

  assign block_upper_next = {1'b0, ea[11:7]} + {5'd0, block_end};

  always_ff @(posedge clk) begin
    page_low_next <= ea[31:12] + 20'd1;
    page_low_full <= &ea[31:12];
    page_high_next <= ea[63:32] + 32'd1;
  end

  assign page_next = {page_low_full ? page_high_next : ea[63:32], page_low_next};
  assign last_piece = remaining == {7'd0, xfer_len};
  assign command_done = last_piece && (!list_mode || elements_left == '0);

  // DECISIONS
  logic work_idle;
  logic third_hit;
  logic third_error;
  logic third_miss;
  logic load_fresh;
  logic load_held;
  logic fetch_error;
  logic element_error;
  logic refill_error;
  logic end_error;
  logic end_normal;

  assign work_idle = state == WORK && !xfer_valid && !lookup_second && !lookup_third;
  assign third_error = state == WORK && lookup_third && !tlb_inval
                    && (!slb_found || (tlb_hit && !perm_ok));
  assign third_miss = state == WORK && lookup_third && !tlb_inval && slb_found && !tlb_hit;
  assign third_hit = state == WORK && lookup_third && !tlb_inval && slb_found && tlb_hit && perm_ok;
  assign load_fresh = third_hit;
  assign load_held = work_idle && translated && !tlb_inval;

  assign fetch_error = fetching && (command_list ? !list_legal : !plain_legal);
  assign element_error = element_take && !element_legal;
  assign refill_error = state == REFILL && refill_done && refill_fault;
  assign end_error = fetch_error || element_error || third_error || refill_error;
  assign end_normal = state == WORK && xfer_take && command_done;

  // HEAD TAKE
  assign take_request = state == IDLE && head_valid;

  // LOOKUP REQUEST
  assign lookup_fresh = fetching && !command_list;
  assign lookup_request = lookup_fresh || (work_idle && !translated);
  assign lookup_ea = fetching ? command_ea[63:12] : ea[63:12];

  // LIST ENGINE
  // Start and flush leave from flops, to keep the command word and element checks off the engine's paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      list_start <= 1'b0;
      list_flush <= 1'b0;
    end else begin
      list_start <= fetching && command_list && list_legal;
      list_flush <= list_mode && end_error && !fetching;
    end
  end

  assign list_count = elements_left;
  assign element_take = state == ELEMENT && element_valid;

  // MISS
  assign miss_request = state == MISS;
  // The SLB entry of the lookup holds until the next grant, so it still names the VSID of a miss.
  assign miss_vsid = slb_vsid;
  assign miss_page = ea[27:12];

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) state <= FETCH;
        end
        FETCH: begin
          if (fetch_error) state <= IDLE;
          else if (command_list) state <= ELEMENT;
          else state <= WORK;
        end
        ELEMENT: begin
          if (element_error) state <= IDLE;
          else if (element_take) state <= WORK;
        end
        WORK: begin
          if (third_error || end_normal) state <= IDLE;
          else if (third_miss) state <= MISS;
          else if (xfer_take && last_piece) state <= ELEMENT;
        end
        MISS: begin
          if (miss_grant) state <= REFILL;
          else if (refill_done) state <= WORK;
        end
        REFILL: begin
          if (refill_error) state <= IDLE;
          else if (refill_done) state <= WORK;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching <= 1'b0;
    end else begin
      fetching <= state == IDLE && take;
    end
  end

  // COMMAND FIELDS
  logic command_clk;

  mfc_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (fetching),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    slot <= qrd_slot;
    list_mode <= command_list;
    ea_high <= command_ea[63:32];
    list_address <= command_list_address;
  end

  // POSITION UPDATE
  logic position_clk;

  mfc_clock_gate u_position_gate (
    .clk        (clk),
    .enable     (fetching || element_take || xfer_take),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (fetching) begin
      ea <= command_ea;
      if (command_list) begin
        lsa <= {command_lsa[17:4], 4'd0};
        remaining <= '0;
      end else begin
        lsa <= command_lsa;
        remaining <= command_size;
      end
    end else if (element_take) begin
      ea <= {ea_high, element_data[31:0]};
      lsa <= {element_line, element_data[3:0]};
      remaining <= element_size;
    end else begin
      ea <= {block_upper_next[5] ? page_next : ea[63:12], block_upper_next[4:0], block_next};
      lsa <= lsa + {10'd0, xfer_len};
      remaining <= remaining - {7'd0, xfer_len};
    end
  end

  logic elements_clk;

  mfc_clock_gate u_elements_gate (
    .clk        (clk),
    .enable     (fetching || element_take),
    .test_enable(scan_en),
    .gated_clk  (elements_clk)
  );

  always_ff @(posedge elements_clk) begin
    if (fetching) begin
      elements_left <= command_size[14:3];
    end else begin
      elements_left <= elements_left - 12'd1;
    end
  end

  // TRANSLATION UPDATE
  always_ff @(posedge clk) begin
    if (rst || tlb_inval || fetching) begin
      held_valid <= 1'b0;
    end else if (third_hit) begin
      held_valid <= 1'b1;
    end
  end

  logic held_clk;

  mfc_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (third_hit),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_page <= ea[31:12];
    held_rpn <= tlb_rpn;
  end

  // An invalidate drops the lookups in flight, and the context asks again from its own position.
  always_ff @(posedge clk) begin
    if (rst || tlb_inval) begin
      lookup_second <= 1'b0;
      lookup_third <= 1'b0;
    end else begin
      lookup_second <= lookup_grant && (state == WORK || (fetching && !fetch_error));
      lookup_third <= lookup_second && state == WORK;
    end
  end

  logic lookup_clk;

  mfc_clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (lookup_grant),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    slb_found <= slb_hit;
    slb_select <= slb_entry;
  end

  // TRANSFER REGISTER
  // An invalidate kills a transfer that back has not taken in the same cycle, and the position replays it.
  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_valid <= 1'b0;
    end else if (load_fresh || load_held) begin
      xfer_valid <= 1'b1;
    end else if (xfer_ready || tlb_inval) begin
      xfer_valid <= 1'b0;
    end
  end

  logic transfer_clk;

  mfc_clock_gate u_transfer_gate (
    .clk        (clk),
    .enable     (load_fresh || load_held),
    .test_enable(scan_en),
    .gated_clk  (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    xfer_addr <= {load_fresh ? tlb_rpn : held_rpn, ea[11:0]};
    xfer_lsa <= lsa;
    xfer_len <= length;
    block_end <= remaining >= {7'd0, room};
  end

  assign xfer_qslot = slot;

  // COMMAND END
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_end_valid <= 1'b0;
      ctx_end_err <= 1'b0;
    end else begin
      ctx_end_valid <= end_normal || end_error;
      ctx_end_err <= end_error;
    end
  end

  assign ctx_end_slot = slot;

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  a_fetch: assert property (@(posedge clk) disable iff (rst) checks_armed |-> fetching == (state == FETCH));
  a_queue_read: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    !fetching || (qrd_valid && qrd_data[0] == DIRECTION));
  a_length: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    !xfer_valid || (xfer_len != 8'd0 && xfer_len <= 8'd128 && {1'b0, xfer_addr[6:0]} + xfer_len <= 8'd128));
  a_error_empty: assert property (@(posedge clk) disable iff (rst) checks_armed |-> !(end_error && xfer_valid));
  a_load_empty: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    !((load_fresh || load_held) && xfer_valid));
  a_page_next: assert property (@(posedge clk) disable iff (rst) checks_armed |->
    !(xfer_take && block_upper_next[5]) || page_next == ea[63:12] + 52'd1);
  a_remaining: assert property (@(posedge clk) disable iff (rst) checks_armed |-> state != WORK || remaining != '0);

endmodule
