module mfc_tb_ring_stop (
  input  logic         clk,
  input  logic         fab_link_up,
  input  logic         fab_req_valid,
  input  logic         fab_req_write,
  input  logic [63:0]  fab_req_addr,
  input  logic [7:0]   fab_req_len,
  input  logic [6:0]   fab_req_tag,
  output logic         fab_req_credit,
  input  logic         fab_wd_valid,
  input  logic [6:0]   fab_wd_tag,
  input  logic [2:0]   fab_wd_beat,
  input  logic [127:0] fab_wd_data,
  input  logic [15:0]  fab_wd_strb,
  input  logic         fab_wd_last,
  output logic         fab_wd_credit,
  output logic         fab_rsp_valid,
  output logic [6:0]   fab_rsp_tag,
  output logic [2:0]   fab_rsp_beat,
  output logic [127:0] fab_rsp_data,
  output logic         fab_rsp_err,
  output logic         fab_ack_valid,
  output logic [6:0]   fab_ack_tag,
  output logic         fab_ack_err
);
  import mfc_tb_pkg::*;

  // RETURN SCHEDULES, ONE ENTRY PER EDGE
  longint     rsp_edge[RING];
  int         rsp_slot[RING];
  int         rsp_beat[RING];
  bit         rsp_error[RING];
  bit         rsp_junk[RING];                       // protocol error or a second copy of a beat
  logic [6:0] rsp_tag_raw[RING];
  longint     ack_edge[RING];
  int         ack_slot[RING];
  bit         ack_error[RING];
  bit         ack_junk[RING];
  logic [6:0] ack_tag_raw[RING];

  int     wd_order[$];                              // put slots owed data, in request order
  longint req_credit_due[$];
  longint wd_credit_due[$];
  int     req_credits;
  int     wd_credits;
  int     req_granted;                              // request pool of the current link-up
  bit     link_was_up;
  int     due_line[$];
  longint due_edge[$];

  bit junk_while_down;                              // set by the test while rst_n is held low
  int injected;

  // DISCARD WINDOW
  localparam int DISCARD_CYCLES = 12;               // cycle after the link's fall of the last discard
  longint fall_edge;                                // first edge that sampled the link low
  bit     discarding;

  // CREDIT OUTPUTS
  logic req_credit_out;
  logic wd_credit_out;
  logic late_credit;
  int   req_owed_at_fall;                           // credits owed as the link last fell
  int   wd_owed_at_fall;

  assign fab_req_credit = req_credit_out | late_credit;
  assign fab_wd_credit = wd_credit_out | late_credit;

  // With credit_keep set, both credit inputs pulse at every edge that samples the link low after rst_n
  // has risen, for returns owed from before the reset that arrive late. The pulse is decided at the
  // falling edge, where fab_link_up already holds the value that the block samples at the next rising edge.
  always @(negedge clk) late_credit <= credit_keep && !fab_link_up && !junk_while_down;

  initial begin
    for (int i = 0; i < RING; i++) begin
      rsp_edge[i] = -1;
      ack_edge[i] = -1;
    end
    req_credits = 0;
    wd_credits = 0;
    req_granted = FULL_REQ_CREDITS;
    link_was_up = 0;
    junk_while_down = 0;
    injected = 0;
    fall_edge = -1;
    discarding = 0;
    req_credit_out = 0;
    wd_credit_out = 0;
    late_credit = 0;
    req_owed_at_fall = 0;
    wd_owed_at_fall = 0;
    fab_rsp_valid = 0;
    fab_rsp_tag = '0;
    fab_rsp_beat = '0;
    fab_rsp_data = '0;
    fab_rsp_err = 0;
    fab_ack_valid = 0;
    fab_ack_tag = '0;
    fab_ack_err = 0;
  end

  function automatic logic [127:0] fab_read(longint unsigned ra_line);
    if (fab_mem.exists(ra_line)) return fab_mem[ra_line];
    return {mix64(ra_line), mix64(~ra_line)};
  endfunction

  function automatic longint free_rsp(longint e);
    while (rsp_edge[e % RING] == e) e++;
    return e;
  endfunction

  function automatic longint free_ack(longint e);
    while (ack_edge[e % RING] == e) e++;
    return e;
  endfunction

  function automatic void flush();
    for (int i = 0; i < RING; i++) begin
      rsp_edge[i] = -1;
      ack_edge[i] = -1;
    end
    wd_order.delete();
    req_credit_due.delete();
    wd_credit_due.delete();
    due_line.delete();
    due_edge.delete();
    req_credits = 0;
    wd_credits = 0;
  endfunction

  // PROTOCOL ERROR INJECTION
  function automatic void inject_rsp(logic [6:0] tag, int beat);
    longint e = free_rsp(cycle + 2);
    rsp_edge[e % RING] = e;
    rsp_junk[e % RING] = 1;
    rsp_tag_raw[e % RING] = tag;
    rsp_beat[e % RING] = beat;
    rsp_error[e % RING] = 0;
    injected++;
  endfunction

  function automatic void inject_ack(logic [6:0] tag);
    longint e = free_ack(cycle + 2);
    ack_edge[e % RING] = e;
    ack_junk[e % RING] = 1;
    ack_tag_raw[e % RING] = tag;
    ack_error[e % RING] = 0;
    injected++;
  endfunction

  function automatic longint return_edge(int c, longint t);
    int g = commands[c].group;
    if (group_lat[g] >= 0) return t + group_lat[g];
    if (lat_mode == 1) return t + 8 * outstanding;
    return t + range(lat_min, lat_max);
  endfunction

  // GET RETURN SCHEDULE
  function automatic void schedule_get(int slot, longint due);
    int n = xfers[0][slot].last_beat - xfers[0][slot].first_beat + 1;
    int order[$];
    longint when[$];
    int error_beat = -1;
    longint first_edge = -1;
    longint last_edge = -1;
    int first_beat = -1;

    for (int b = xfers[0][slot].first_beat; b <= xfers[0][slot].last_beat; b++) order.push_back(b);
    if (beat_order == 0) begin
      for (int i = n - 1; i > 0; i--) begin
        int j = range(0, i);
        int x = order[i];
        order[i] = order[j];
        order[j] = x;
      end
    end else if (beat_order == 1) begin
      int even[$];
      int odd[$];
      foreach (order[i]) if (order[i] % 2 == 0) even.push_back(order[i]); else odd.push_back(order[i]);
      order = {even, odd};
    end

    if (beat_order == 0) begin
      longint pool[$];
      for (int i = 7; i >= 1; i--) pool.push_back(due - i);
      for (int i = 0; i < n - 1; i++) begin
        int j = range(0, pool.size() - 1);
        when.push_back(pool[j]);
        pool.delete(j);
      end
      when.sort();
      when.push_back(due);
    end else begin
      for (int i = n - 1; i >= 0; i--) when.push_back(due - i);
    end

    if (chance(rsp_err_pct)) begin
      error_beat = order[range(0, n - 1)];
      xfers[0][slot].error = 1;
      commands[xfers[0][slot].command].expect_error = 1;
    end

    for (int i = 0; i < n; i++) begin
      longint e = free_rsp(when[i]);
      int k = int'(e % RING);
      rsp_edge[k] = e;
      rsp_slot[k] = slot;
      rsp_beat[k] = order[i];
      rsp_error[k] = order[i] == error_beat;
      rsp_junk[k] = 0;
      rsp_tag_raw[k] = {1'b0, 6'(slot)};
      if (i == 0) begin
        first_edge = e;
        first_beat = order[i];
      end
      if (e > last_edge) last_edge = e;
    end

    // a second copy of the first beat, while the slot is surely still busy
    if (n >= 2 && chance(dup_pct))
      for (longint e = first_edge + 1; e < last_edge; e++)
        if (rsp_edge[e % RING] != e) begin
          int k = int'(e % RING);
          rsp_edge[k] = e;
          rsp_slot[k] = slot;
          rsp_beat[k] = first_beat;
          rsp_error[k] = 0;
          rsp_junk[k] = 1;
          rsp_tag_raw[k] = {1'b0, 6'(slot)};
          injected++;
          break;
        end
  endfunction

  // REQUEST CHECK
  function automatic void take_request(longint t);
    int dir = fab_req_tag[6];
    int slot = fab_req_tag[5:0];
    int len = fab_req_len;
    longint unsigned ra = fab_req_addr;
    longint unsigned rpn = ra >> 12;
    longint unsigned ea;
    longint unsigned piece_end;
    mapping_t m;
    int p;
    int c;
    int want_len;

    fab_requests++;
    if (req_credits <= 0) fail("fab_req_valid without a request credit");
    else req_credits--;
    req_credit_due.push_back(t + credit_delay + range(0, credit_spread));

    if (dir != fab_req_write) fail($sformatf("request tag %h does not match fab_req_write %b", fab_req_tag, fab_req_write));
    if (slot >= outstanding + 4) fail($sformatf("request tag %h beyond the %0d tracker slots", fab_req_tag, outstanding + 4));
    if (xfers[dir][slot].busy) fail($sformatf("request tag %h reused while its transfer is outstanding", fab_req_tag));
    if (len < 1 || len > 128 || (ra >> 7) != ((ra + longint'(len) - 1) >> 7)) begin
      fail($sformatf("request at %h of %0d bytes leaves its 128-byte block", ra, len));
      return;
    end
    if (!rpn_map.exists(rpn)) begin
      fail($sformatf("request to real address %h, which no refill response gave", ra));
      return;
    end
    m = rpn_map[rpn];
    // up to four edges after the invalidate's data phase a request may still use the old translation
    if (m.epoch != epoch && epoch_end.exists(m.epoch) && t > epoch_end[m.epoch] + 4)
      fail($sformatf("request to %h at %0d uses a translation from before the invalidate or reset at %0d",
                     ra, t, epoch_end[m.epoch]));
    if (!vsid_esid.exists(m.vsid)) begin
      fail($sformatf("request to %h under VSID %h, which no SLB entry gives", ra, m.vsid));
      return;
    end
    ea = (vsid_esid[m.vsid] << 28) | (longint'(m.page) << 12) | (ra & 64'hFFF);
    p = scoreboard::find_piece(ea, dir);
    if (p < 0) begin
      fail($sformatf("%s request for EA %h (real %h, %0d bytes), which no command in flight moves",
                     dir ? "put" : "get", ea, ra, len));
      return;
    end
    c = pieces[p].command;
    request_log.push_back('{c, ea, t, m.epoch});
    if (scoreboard::page_status(ea, dir) != 0) fail($sformatf("request for EA %h on a page that faults or forbids it", ea));
    if (ea != pieces[p].next_ea)
      fail($sformatf("command %0d: transfer at EA %h, expected %h next", c, ea, pieces[p].next_ea));
    piece_end = pieces[p].ea + longint'(pieces[p].size);
    want_len = int'(((piece_end < ((ea | 64'd127) + 1)) ? piece_end : ((ea | 64'd127) + 1)) - ea);
    if (len != want_len) fail($sformatf("command %0d: transfer at EA %h of %0d bytes, expected %0d", c, ea, len, want_len));
    pieces[p].next_ea = ea + longint'(len);

    if (p < commands[c].cur_piece) fail($sformatf("command %0d: list element went back", c));
    for (int q = commands[c].cur_piece; q < p; q++)
      if (pieces[q].next_ea < pieces[q].stop_ea)
        fail($sformatf("command %0d: element %0d started before element %0d finished", c, p, q));
    commands[c].cur_piece = p;
    if (commands[c].start < 0) scoreboard::on_start(c, t);

    xfers[dir][slot] = '{default: 0};
    xfers[dir][slot].busy = 1;
    xfers[dir][slot].piece = p;
    xfers[dir][slot].command = c;
    xfers[dir][slot].put = dir;
    xfers[dir][slot].ea = ea;
    xfers[dir][slot].ra = ra;
    xfers[dir][slot].len = len;
    xfers[dir][slot].first_beat = int'((ea >> 4) & 7);
    xfers[dir][slot].last_beat = int'(((ea + longint'(len) - 1) >> 4) & 7);
    xfers[dir][slot].req_edge = t;
    xfers[dir][slot].epoch = m.epoch;
    commands[c].open_xfers++;
    if (open_by_epoch.exists(m.epoch)) open_by_epoch[m.epoch]++;
    else open_by_epoch[m.epoch] = 1;

    if (dir == 0) schedule_get(slot, return_edge(c, t));
    else begin
      xfers[1][slot].ack_due = return_edge(c, t);
      wd_order.push_back(slot);
    end
  endfunction

  // PUT DATA CHECK
  function automatic void take_data(longint t);
    int slot;
    int beat;
    int p;
    int l;
    longint unsigned ea_line;
    longint unsigned ra_line;
    logic [127:0] merged;
    bit [15:0] want;

    fab_beats++;
    if (wd_credits <= 0) fail("fab_wd_valid without a data credit");
    else wd_credits--;
    wd_credit_due.push_back(t + credit_delay);
    if (count_beats) put_beat_edge.push_back(t);
    if (wd_order.size() == 0) begin
      fail($sformatf("put data beat (tag %h) with no put transfer owed data", fab_wd_tag));
      return;
    end
    slot = wd_order[0];
    if (fab_wd_tag != {1'b1, 6'(slot)}) begin
      fail($sformatf("put data beat tag %h, expected %h: data must follow request order", fab_wd_tag, {1'b1, 6'(slot)}));
      return;
    end
    if (t <= xfers[1][slot].req_edge) fail($sformatf("put data beat for tag %h not after its request", fab_wd_tag));
    beat = xfers[1][slot].first_beat + xfers[1][slot].beats_out;
    if (fab_wd_beat != 3'(beat)) fail($sformatf("put data beat %0d for tag %h, expected beat %0d", fab_wd_beat, fab_wd_tag, beat));
    if (fab_wd_last != (beat == xfers[1][slot].last_beat)) fail($sformatf("fab_wd_last %b on beat %0d of tag %h", fab_wd_last, beat, fab_wd_tag));

    p = xfers[1][slot].piece;
    ea_line = ((xfers[1][slot].ea >> 7) << 3) + longint'(beat);
    ra_line = ((xfers[1][slot].ra >> 7) << 3) + longint'(beat);
    l = scoreboard::piece_ls_line(p, ea_line);
    want = scoreboard::piece_mask(p, ea_line);
    if (fab_wd_strb != want) fail($sformatf("put data beat for EA line %h: strobes %h, expected %h", ea_line << 4, fab_wd_strb, want));
    for (int b = 0; b < 16; b++)
      if (want[b] && fab_wd_data[8 * b +: 8] !== ls_mem[l][8 * b +: 8]) begin
        fail($sformatf("put data for EA line %h: %h, expected %h (strobes %h)", ea_line << 4, fab_wd_data, ls_mem[l], want));
        break;
      end
    merged = fab_read(ra_line);
    for (int b = 0; b < 16; b++) if (fab_wd_strb[b]) merged[8 * b +: 8] = fab_wd_data[8 * b +: 8];
    fab_mem[ra_line] = merged;

    xfers[1][slot].beats_out++;
    if (beat >= xfers[1][slot].last_beat) begin
      longint e = free_ack(xfers[1][slot].ack_due > t + 1 ? xfers[1][slot].ack_due : t + 1);
      int k = int'(e % RING);
      void'(wd_order.pop_front());
      ack_edge[k] = e;
      ack_slot[k] = slot;
      ack_junk[k] = 0;
      ack_tag_raw[k] = {1'b1, 6'(slot)};
      ack_error[k] = chance(ack_err_pct);
      if (ack_error[k]) begin
        xfers[1][slot].error = 1;
        commands[xfers[1][slot].command].expect_error = 1;
      end
    end
  endfunction

  // DRIVE THE RETURNS SAMPLED AT EDGE t
  function automatic void drive_returns(longint t);
    int k = int'(t % RING);

    fab_rsp_valid <= 0;
    fab_rsp_err <= 0;
    fab_rsp_tag <= 7'(rand32());
    fab_rsp_beat <= 3'(rand32());
    fab_rsp_data <= rand128();
    if (rsp_edge[k] == t) begin
      int slot = rsp_slot[k];
      fab_rsp_valid <= 1;
      fab_rsp_tag <= rsp_tag_raw[k];
      fab_rsp_beat <= 3'(rsp_beat[k]);
      if (rsp_junk[k]) fab_rsp_data <= rand128();
      else begin
        longint unsigned ea_line = ((xfers[0][slot].ea >> 7) << 3) + longint'(rsp_beat[k]);
        longint unsigned ra_line = ((xfers[0][slot].ra >> 7) << 3) + longint'(rsp_beat[k]);
        logic [127:0] data = fab_read(ra_line);
        int l = scoreboard::piece_ls_line(xfers[0][slot].piece, ea_line);
        fab_rsp_data <= data;
        fab_rsp_err <= rsp_error[k];
        xfers[0][slot].beats_out++;
        if (rsp_error[k]) begin
          xfers[0][slot].beats_done++;
          if (xfers[0][slot].beats_done == xfers[0][slot].last_beat - xfers[0][slot].first_beat + 1) scoreboard::close_xfer(0, slot, t);
        end else begin
          ls_expect[l] = data;
          ls_expect_valid[l] = 1;
          ls_slot[l] = slot;
          if (latency_check) begin
            ls_due[l] = t + 6;
            due_line.push_back(l);
            due_edge.push_back(t + 6);
          end
        end
      end
    end

    fab_ack_valid <= 0;
    fab_ack_err <= 0;
    fab_ack_tag <= 7'(rand32());
    if (ack_edge[k] == t) begin
      int slot = ack_slot[k];
      fab_ack_valid <= 1;
      fab_ack_tag <= ack_tag_raw[k];
      fab_ack_err <= ack_error[k];
      if (!ack_junk[k]) begin
        if (!ack_error[k]) scoreboard::progress(xfers[1][slot].command, xfers[1][slot].len, t);
        scoreboard::close_xfer(1, slot, t);
      end
    end

    req_credit_out <= 0;
    if (req_credit_due.size() > 0 && req_credit_due[0] <= t) begin
      void'(req_credit_due.pop_front());
      req_credit_out <= 1;
    end
    wd_credit_out <= 0;
    if (wd_credit_due.size() > 0 && wd_credit_due[0] <= t) begin
      void'(wd_credit_due.pop_front());
      wd_credit_out <= 1;
    end
  endfunction

  always @(posedge clk) begin
    automatic longint t = cycle;

    if (!fab_link_up) begin
      if (checks_on && fab_req_valid) fail("fab_req_valid while fab_link_up is low");
      if (checks_on && fab_wd_valid) fail("fab_wd_valid while fab_link_up is low");
      if (link_was_up) begin
        scoreboard::kill_all(t);
        req_owed_at_fall = req_credit_due.size();
        wd_owed_at_fall = wd_credit_due.size();
        fall_edge = t;
        discarding = 1;
      end
      link_was_up = 0;

      // The returns owed from before the fall are held until the last cycle of the window, so a
      // link that rises early finds them still owed.
      if (discarding && t - fall_edge + 1 == DISCARD_CYCLES) begin
        flush();
        discarding = 0;
      end

      // the block must ignore all of these while the link is down
      fab_rsp_valid <= junk_while_down && chance(50);
      fab_rsp_tag <= 7'(rand32());
      fab_rsp_beat <= 3'(rand32());
      fab_rsp_data <= rand128();
      fab_rsp_err <= 0;
      fab_ack_valid <= junk_while_down && chance(50);
      fab_ack_tag <= 7'(rand32());
      fab_ack_err <= 0;
      req_credit_out <= junk_while_down && chance(50);
      wd_credit_out <= junk_while_down && chance(50);
    end else begin
      if (!link_was_up) begin
        // A fall and rise before the checks are on come from the power-up state, before the
        // resets have acted, so only the discard is done.
        if (discarding) begin
          if (checks_on)
            fail($sformatf("fab_link_up rose %0d cycles after it fell, before the ring stop's last discard in cycle %0d",
                           t - fall_edge, DISCARD_CYCLES));
          flush();
          discarding = 0;
        end
        link_was_up = 1;
        // The request pool is taken at the rise, so a test changes it across a functional reset.
        req_granted = req_pool;
        for (int i = 0; i < req_granted; i++) req_credit_due.push_back(t + 1);
        for (int i = 0; i < FULL_WD_CREDITS; i++) wd_credit_due.push_back(t + 1);
      end
      // credits held by the block, on the wire and owed must make up the total
      if (checks_on && req_credits + int'(fab_req_credit) + req_credit_due.size() != req_granted)
        fail($sformatf("block holds %0d request credits with %0d owed, against a total of %0d",
                       req_credits + int'(fab_req_credit), req_credit_due.size(), req_granted));
      if (checks_on && wd_credits + int'(fab_wd_credit) + wd_credit_due.size() != FULL_WD_CREDITS)
        fail($sformatf("block holds %0d data credits with %0d owed, against a total of %0d",
                       wd_credits + int'(fab_wd_credit), wd_credit_due.size(), FULL_WD_CREDITS));

      if (checks_on && fab_req_valid) take_request(t);
      if (checks_on && fab_wd_valid) take_data(t);
      if (fab_req_credit) req_credits++;
      if (fab_wd_credit) wd_credits++;

      // The line and edge are assigned, not initialised, because an initialiser in a static process runs once
      while (due_edge.size() > 0 && due_edge[0] < t) begin
        int l;
        longint d;
        l = due_line.pop_front();
        d = due_edge.pop_front();
        if (latency_check && ls_due[l] == d)
          fail($sformatf("get beat for local-store line %0d not written by edge %0d", l, d));
      end

      drive_returns(t + 1);
    end
  end

endmodule
