module mfc_tb_walker (
  input  logic        clk,
  input  logic        rfl_link_up,
  input  logic        rfl_req_valid,
  output logic        rfl_req_ready,
  input  logic [39:0] rfl_req_vsid,
  input  logic [15:0] rfl_req_page,
  output logic        rfl_rsp_valid,
  input  logic        rfl_rsp_ready,
  output logic [39:0] rfl_rsp_vsid,
  output logic [15:0] rfl_rsp_page,
  output logic [51:0] rfl_rsp_rpn,
  output logic [1:0]  rfl_rsp_perm,
  output logic        rfl_rsp_fault
);
  import mfc_tb_pkg::*;

  typedef struct {
    longint      due;
    bit          kept;                              // owed from before a reset
    bit          answer;                            // the answer to the outstanding request
    logic [39:0] vsid;
    logic [15:0] page;
    logic [51:0] rpn;
    logic [1:0]  perm;
    bit          fault;
  } response_t;

  response_t owed[$];
  int        owed_answers;
  bit        showing;
  int        not_ready_run;
  longint    last_request;
  longint    last_answer;

  // DISCARD WINDOW
  localparam int DISCARD_CYCLES = 12;               // cycle after the link's fall of the last discard
  bit        link_was_up;
  longint    fall_edge;                             // first edge that sampled the link low
  bit        discarding;

  initial begin
    link_was_up = 0;
    fall_edge = -1;
    discarding = 0;
    owed_answers = 0;
    showing = 0;
    not_ready_run = 0;
    last_request = -1;
    last_answer = -1;
    rfl_req_ready = 0;
    rfl_rsp_valid = 0;
    rfl_rsp_vsid = '0;
    rfl_rsp_page = '0;
    rfl_rsp_rpn = '0;
    rfl_rsp_perm = '0;
    rfl_rsp_fault = 0;
  end

  // a response that answers nothing, for the block to drop
  function automatic void inject(logic [39:0] vsid, logic [15:0] page, logic [1:0] perm, bit fault);
    response_t r;
    r.due = cycle + 1;
    r.kept = 0;
    r.answer = 0;
    r.vsid = vsid;
    r.page = page;
    r.rpn = 52'(mix64(rand32()) | 64'h8_0000_0000_0000);
    r.perm = perm;
    r.fault = fault;
    owed.push_back(r);
  endfunction

  function automatic void take_request(longint t);
    response_t r;
    longint unsigned key = page_key(rfl_req_vsid, int'(rfl_req_page));
    refill_requests++;
    last_request = t;
    refill_log.push_back('{key, t, 0});
    if (owed_answers != 0) fail("a second refill request while one is outstanding");
    foreach (owed[i]) if (owed[i].kept) owed[i].due = t + 1;
    if (!vsid_esid.exists(longint'(rfl_req_vsid)))
      fail($sformatf("refill request for VSID %h, which no SLB entry gives", rfl_req_vsid));
    r.due = t + range(walker_lat_min, walker_lat_max);
    r.kept = 0;
    r.answer = 1;
    r.vsid = rfl_req_vsid;
    r.page = rfl_req_page;
    r.fault = page_fault.exists(key) && page_fault[key];
    r.perm = page_perm.exists(key) ? page_perm[key] : 2'b11;
    if (r.fault) r.rpn = 52'(mix64(rand32()) | 64'h8_0000_0000_0000);
    else begin
      mapping_t m;
      m.vsid = rfl_req_vsid;
      m.page = int'(rfl_req_page);
      m.epoch = epoch;
      r.rpn = 52'(scoreboard::rpn_of(rfl_req_vsid, int'(rfl_req_page), epoch));
      rpn_map[longint'(r.rpn)] = m;
    end

    // a response with a wrong VSID or page, ahead of the real one
    if (chance(walker_stale_pct)) begin
      response_t s = r;
      s.answer = 0;
      if (chance(50)) s.page = r.page ^ 16'(range(1, 65535));
      else s.vsid = r.vsid ^ 40'(range(1, 255));
      s.rpn = 52'(mix64(rand32()) | 64'h8_0000_0000_0000);
      s.fault = chance(30);
      s.perm = 2'b11;
      s.due = t + 1;
      owed.push_back(s);
    end
    owed.push_back(r);
    owed_answers++;
  endfunction

  always @(posedge clk) begin
    automatic longint t = cycle;

    if (!rfl_link_up) begin
      if (checks_on && rfl_req_valid) fail("rfl_req_valid while rfl_link_up is low");
      if (checks_on && rfl_rsp_ready) fail("rfl_rsp_ready while rfl_link_up is low");
      if (link_was_up) begin
        fall_edge = t;
        discarding = 1;
      end
      link_was_up = 0;

      // a walker that breaks the link rule holds these until the next request is outstanding
      if (walker_keep)
        foreach (owed[i]) begin
          owed[i].answer = 0;
          owed[i].kept = 1;
          owed[i].due = 64'h7FFF_FFFF_FFFF;
        end

      // A lawful walker holds what it owes until the last cycle of the window, so a link that rises
      // early finds it still owed.
      if (discarding && t - fall_edge + 1 == DISCARD_CYCLES) begin
        if (!walker_keep) owed.delete();
        discarding = 0;
      end
      owed_answers = 0;
      showing = 0;
      not_ready_run = 0;
      rfl_rsp_valid <= 0;
      rfl_req_ready <= chance(walker_ready_pct);
    end else begin
      if (!link_was_up) begin
        // A fall and rise before the checks are on come from the power-up state, before the
        // resets have acted, so only the discard is done.
        if (discarding) begin
          if (checks_on)
            fail($sformatf("rfl_link_up rose %0d cycles after it fell, before the table walker's last discard in cycle %0d",
                           t - fall_edge, DISCARD_CYCLES));
          if (!walker_keep) owed.delete();
          discarding = 0;
        end
        link_was_up = 1;
      end
      if (checks_on && showing && rfl_rsp_ready) begin
        refill_log.push_back('{page_key(owed[0].vsid, int'(owed[0].page)), t, 1});
        if (owed[0].answer) begin
          owed_answers--;
          last_answer = t;
        end
        void'(owed.pop_front());
        showing = 0;
      end
      if (checks_on && rfl_req_valid && rfl_req_ready) take_request(t);

      if (checks_on && !rfl_rsp_ready) begin
        not_ready_run++;
        if (not_ready_run == 16) fail("rfl_rsp_ready low for 16 cycles");
      end else not_ready_run = 0;

      if (!showing && owed.size() > 0 && owed[0].due <= t + 1) showing = 1;
      rfl_rsp_valid <= showing;
      if (showing) begin
        rfl_rsp_vsid <= owed[0].vsid;
        rfl_rsp_page <= owed[0].page;
        rfl_rsp_rpn <= owed[0].rpn;
        rfl_rsp_perm <= owed[0].perm;
        rfl_rsp_fault <= owed[0].fault;
      end else begin
        rfl_rsp_vsid <= 40'(mix64(rand32()));
        rfl_rsp_page <= 16'(rand32());
        rfl_rsp_rpn <= 52'(mix64(rand32()));
        rfl_rsp_perm <= 2'(rand32());
        rfl_rsp_fault <= 1'(rand32());
      end
      rfl_req_ready <= chance(walker_ready_pct);
    end
  end

endmodule
