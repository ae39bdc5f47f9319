  // COMMON STEPS



  task automatic wait_cycle(longint t);
    while (cycle < t) @(posedge clk);
  endtask

  task automatic wait_start(int c, int limit = 20000);
    longint t = cycle;
    while (commands[c].start < 0 && cycle - t < limit) @(posedge clk);
    if (commands[c].start < 0) fail($sformatf("command %0d never started", c));
  endtask

  task automatic wait_enqueued(int c, int limit = 20000);
    longint t = cycle;
    while (commands[c].enq_hi < 0 && cycle - t < limit) @(posedge clk);
    if (commands[c].enq_hi < 0) fail($sformatf("command %0d never taken", c));
  endtask

  // retires the groups that read complete, without waiting
  task automatic retire_complete(output logic [31:0] retired);
    logic [31:0] v;
    retired = '0;
    reg_read(TAG_COMPLETE, v);
    #(0.001);
    scoreboard::check_complete(v, ahb_addr_edge);
    for (int g = 0; g < 32; g++)
      if (v[g] && scoreboard::incomplete_in(g) > 0 && scoreboard::group_settled(32'(1) << g, ahb_addr_edge)) retired[g] = 1;
    for (int c = command_base; c < command_count; c++)
      if (commands[c].alive && !commands[c].retired && retired[commands[c].group]) scoreboard::retire(c);
    if (retired != 0) check_errors(retired);
  endtask




  task automatic start_bist();
    logic [63:0] v;
    int n = 0;
    tap_ir(IR_MBIST_CTRL);
    tap_dr_shift(1, 64'd1, v);
    tap_dr_update();
    logic_held = 1;
    while (fab_link_up || rfl_link_up || cmd_ready) begin
      @(posedge clk);
      if (++n == 24) begin
        fail("ports still open 24 cycles after the MBIST run bit was set");
        break;
      end
    end
    bist_hold = 1;
  endtask

  task automatic finish_bist(output longint cycles);
    logic [10:0] status;
    longint update = tap_update_cycle;
    tap_ir(IR_MBIST_STATUS);
    forever begin
      bist_status(status);
      if (status[0]) break;
      if (cycle - update > 60000) begin
        fail("MBIST not done 60000 cycles after it started");
        break;
      end
    end
    cycles = tap_capture_cycle - update;
    if (status[10:1] !== '0) fail($sformatf("MBIST fail flags %b", status[10:1]));
  endtask

  // The logic may leave reset a few clk cycles after Update-DR, well before the next tck edge.
  task automatic release_bist();
    logic [63:0] v;
    tap_ir(IR_MBIST_CTRL);
    tap_dr_shift(1, 64'd0, v);
    tap_dr_update();
    bist_hold = 0;
    logic_held = 0;
    @(posedge tck);
    wait_link();
    program_slb();
  endtask

  task automatic expect_bist_status(logic [10:0] want);
    logic [10:0] status;
    tap_ir(IR_MBIST_STATUS);
    bist_status(status);
    if (status !== want) fail($sformatf("MBIST_STATUS reads %b, expected %b", status, want));
  endtask

  // WORKLOAD
  task automatic test_workload();
    // R1, R12: full rate in both directions at the N read from ID
    longint unsigned base[8];
    longint t0;
    real get_pct;
    real put_pct;
    limit_cycles = cycle + 60000;

    // TLB warm-up on every page of the stream
    for (int i = 0; i < 8; i++) base[i] = scoreboard::segment_ea(0) + 64'h0100_0000 + 64'h4000 * i;
    for (int i = 0; i < 8; i++)
      for (int page = 0; page < 4; page++) send(scoreboard::plain_at(i >= 4, 31, 16, base[i] + 64'h1000 * page));
    wait_sent();
    wait_done(32'h8000_0000);

    lat_mode = 1;
    latency_check = 1;
    count_beats = 1;
    get_beat_edge.delete();
    put_beat_edge.delete();
    t0 = cycle;
    for (int i = 0; i < 4; i++) begin
      send(scoreboard::plain_at(0, i, 16384, base[i]));
      send(scoreboard::plain_at(1, 4 + i, 16384, base[4 + i]));
    end
    wait_sent();
    wait_done(32'h0000_00FF, 50000);
    count_beats = 0;
    latency_check = 0;

    get_pct = scoreboard::beat_pct(get_beat_edge);
    put_pct = scoreboard::beat_pct(put_beat_edge);
    $display("FIGURE get_beat_pct %0.2f", get_pct);
    $display("FIGURE put_beat_pct %0.2f", put_pct);
    $display("FIGURE cycles %0d", cycle - t0);
    if (get_beat_edge.size() != 4096) fail($sformatf("%0d get beats written, expected 4096", get_beat_edge.size()));
    if (put_beat_edge.size() != 4096) fail($sformatf("%0d put beats sent, expected 4096", put_beat_edge.size()));
    if (get_pct < 99.0) fail($sformatf("get beats per 100 cycles %0.2f, below 99", get_pct));
    if (put_pct < 99.0) fail($sformatf("put beats per 100 cycles %0.2f, below 99", put_pct));
    lat_mode = 0;
    check_idle();
  endtask

  // MBIST
  task automatic test_bist();
    // R9: MBIST through the TAP, from idle and in mid-traffic
    logic [31:0] v;
    longint cycles;
    limit_cycles = cycle + 300000;

    // IDCODE, BYPASS and an unused code
    tap_idle(2);
    tap_idcode_check();
    tap_ir(IR_BYPASS);
    tap_bypass_check();
    tap_ir(4'b0110);
    tap_bypass_check();
    tap_ir(IR_IDCODE);
    tap_idcode_check();
    expect_bist_status('0);

    // run from idle
    start_bist();
    reg_expect_error(0, ID);
    reg_expect_error(1, CONFIG);
    finish_bist(cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > 50000) fail($sformatf("MBIST took %0d cycles, over 50000", cycles));

    // rst_n while held, and after release, leaves the status
    pulse_rst(8, 0);
    expect_bist_status(11'b1);
    release_bist();
    check_idle();
    pulse_rst(8);
    expect_bist_status(11'b1);

    // traffic after release
    for (int i = 0; i < 6; i++) send(scoreboard::plain(i % 2, i, 128 * range(1, 16)));
    wait_sent();
    wait_done(32'h3F);

    // started in mid-traffic
    lat_min = 30;
    lat_max = 90;
    for (int i = 0; i < 3; i++) begin
      send(scoreboard::plain(0, i, 16384));
      send(scoreboard::plain(1, 8 + i, 16384));
    end
    repeat (400) @(posedge clk);
    start_bist();
    finish_bist(cycles);
    $display("MBIST in mid-traffic took %0d cycles", cycles);
    if (cycles > 50000) fail($sformatf("MBIST in mid-traffic took %0d cycles", cycles));
    release_bist();
    check_idle();
    for (int i = 0; i < 4; i++) send(scoreboard::plain(i % 2, 16 + i, 2048));
    wait_sent();
    wait_done(32'h000F_0000);

    // the TAP reset clears the status
    tap_reset();
    tap_idle();
    expect_bist_status('0);
    reg_read(FABRIC_STATUS, v);
    if (v[0] !== 1'b1) fail("fab_link_up not shown in FABRIC_STATUS after the TAP reset");
    check_idle();
    link_window_report();
  endtask

  // LISTS
  task automatic test_lists();
    // R4, R13: lists beside plain streams and the read-port bound
    int sizes[$];
    longint unsigned elements[$];
    real bound = 100.0 * 16.0 / 17.0 - 1.0;
    real pct;
    real other;
    limit_cycles = cycle + 200000;
    lat_min = 16;
    lat_max = 60;

    // lists of 128-byte elements beside a plain stream
    sizes = {};
    repeat (16) sizes.push_back(128);
    send(scoreboard::make_list(0, 1, sizes));
    send(scoreboard::make_list(1, 2, sizes));
    send(scoreboard::plain(0, 3, 16384));
    send(scoreboard::plain(1, 4, 16384));
    sizes = {1, 2, 4, 8, 16, 48, 128, 256, 1024, 4096 + 64, 8, 32};
    send(scoreboard::make_list(0, 5, sizes));
    send(scoreboard::make_list(1, 6, sizes));
    wait_sent();
    wait_done(32'h7E);

    // put list alone, at the workload's round trip
    // The elements fill whole 128-byte blocks, so each is one transfer of eight beats. An element that
    // straddles two blocks needs two transfers of four beats on average, and the N + 4 tracker slots then
    // cover only half the round trip. A first pass over the same pages leaves the TLB warm.
    elements = {};
    for (int k = 0; k < 128; k++) elements.push_back({17'd0, 15'd128, 32'(scoreboard::alloc_ea(slb_esid[1], 128, 0))});
    send(scoreboard::new_list(1, 7, scoreboard::alloc_ls(1024), 1024, scoreboard::alloc_ls(128 * 144), 64'h0001_2345, elements));
    wait_sent();
    wait_done(32'h80);
    lat_mode = 1;
    put_beat_edge.delete();
    count_beats = 1;
    send(scoreboard::new_list(1, 7, scoreboard::alloc_ls(1024), 1024, scoreboard::alloc_ls(128 * 144), 64'h0001_2345, elements));
    wait_sent();
    wait_done(32'h80);
    count_beats = 0;
    pct = scoreboard::beat_pct(put_beat_edge);
    $display("FIGURE list_put_beat_pct %0.2f", pct);
    if (pct < bound) fail($sformatf("put list of 128-byte elements moves %0.2f beats per 100 cycles, below %0.2f", pct, bound));

    // get list beside a 16 KB put stream
    get_beat_edge.delete();
    put_beat_edge.delete();
    count_beats = 1;
    send(scoreboard::new_list(0, 8, scoreboard::alloc_ls(1024), 1024, scoreboard::alloc_ls(128 * 144), 64'h0001_2345, elements));
    send(scoreboard::plain(1, 9, 16384));
    wait_sent();
    wait_done(32'h300);
    count_beats = 0;
    pct = scoreboard::beat_pct(get_beat_edge);
    other = scoreboard::beat_pct(put_beat_edge);
    $display("FIGURE list_get_beat_pct %0.2f", pct);
    $display("FIGURE list_stream_put_beat_pct %0.2f", other);
    if (pct < bound) fail($sformatf("get list beside a put stream moves %0.2f beats per 100 cycles, below %0.2f", pct, bound));
    if (other < bound) fail($sformatf("put stream beside a get list moves %0.2f beats per 100 cycles, below %0.2f", other, bound));
    lat_mode = 0;

    // element errors: SLB miss, fault, illegal size, misalignment
    sizes = {};
    repeat (6) sizes.push_back(128);
    send(scoreboard::make_list(0, 10, sizes, 0, 0, 3, 1));
    send(scoreboard::make_list(1, 11, sizes, 0, 0, 2, 2));
    send(scoreboard::make_list(0, 12, {128, 128, 24, 128}));
    send(scoreboard::make_list(1, 13, {64, 1, 16400, 64}));
    elements = {{17'd0, 15'd8, 32'(scoreboard::alloc_ea(slb_esid[1], 512, 4))}, {17'd0, 15'd16, 32'(scoreboard::alloc_ea(slb_esid[1], 512, 0))}};
    send(scoreboard::new_list(0, 14, scoreboard::alloc_ls(16), 16, scoreboard::alloc_ls(64), 64'h0001_2345, elements));
    send(scoreboard::make_list(1, 15, {16, 32, 64}));

    // list-level errors: length, list address
    elements = {{17'd0, 15'd16, 32'(scoreboard::alloc_ea(slb_esid[0], 512, 0))}, {17'd0, 15'd16, 32'(scoreboard::alloc_ea(slb_esid[0], 512, 0))}};
    send(scoreboard::new_list(0, 16, scoreboard::alloc_ls(32), 12, scoreboard::alloc_ls(64), 64'h0001_2345, elements));
    send(scoreboard::new_list(1, 17, scoreboard::alloc_ls(32) + 4, 16, scoreboard::alloc_ls(64), 64'h0001_2345, elements));
    send(scoreboard::new_list(0, 18, scoreboard::alloc_ls(32), 0, scoreboard::alloc_ls(64), 64'h0001_2345, elements));
    send(scoreboard::new_list(1, 19, scoreboard::alloc_ls(32), 16392, scoreboard::alloc_ls(64), 64'h0001_2345, elements));
    wait_sent();
    wait_done(32'h000F_FC00);
    check_idle();
  endtask

  // TRANSLATION
  task automatic check_tlb_drained(int limit = 20000);
    logic [31:0] v;
    longint t = cycle;
    forever begin
      int old_open = 0;
      reg_read(TLB_STATUS, v);
      #(0.001);
      foreach (open_by_epoch[e]) if (e < epoch) old_open += open_by_epoch[e];
      if (v[0] && old_open > 0)
        fail($sformatf("TLB_STATUS bit 0 set with %0d transfers under an old translation still open", old_open));
      if (v[0]) break;
      if (cycle - t > limit) begin
        fail("TLB_STATUS bit 0 never rose after an invalidate");
        break;
      end
      repeat (range(1, 8)) @(posedge clk);
    end
  endtask

  // the address phase and the wait state take an edge each before the data phase ends
  task automatic invalidate_at(longint data_edge);
    wait_cycle(data_edge - 3);
    reg_write(TLB_INVALIDATE, 32'h1);
    scoreboard::new_epoch(ahb_data_edge);
  endtask

  // SMALL REQUEST POOLS
  // The ring stop grants its pool as the link rises, so a pool is set across a functional reset.
  task automatic set_request_pool(int credits);
    req_pool = credits;
    pulse_rst(8);
    if (u_ring_stop.req_granted != credits) fail($sformatf("bench: the ring stop granted %0d request credits, not %0d", u_ring_stop.req_granted, credits));
  endtask

  // longest run of requests of one direction while both directions still had transfers to request
  function automatic int direction_run(int gets[$], int puts[$], ref int switches);
    int longest = 0;
    int run = 0;
    int last = -1;
    int left[2] = '{0, 0};
    bit mine[int];
    switches = 0;
    foreach (gets[i]) begin
      mine[gets[i]] = 1;
      left[0] += scoreboard::transfers_of(gets[i]);
    end
    foreach (puts[i]) begin
      mine[puts[i]] = 1;
      left[1] += scoreboard::transfers_of(puts[i]);
    end
    foreach (request_log[i]) begin
      int d;
      if (!mine.exists(request_log[i].command)) continue;
      d = commands[request_log[i].command].put;
      if (left[0] > 0 && left[1] > 0) begin
        if (d == last) run++;
        else begin
          if (last >= 0) switches++;
          run = 1;
        end
        if (run > longest) longest = run;
      end
      left[d]--;
      last = d;
    end
    return longest;
  endfunction

  task automatic small_pool_check();
    longint unsigned ea;
    longint start;
    longint widest;
    request_t found[$];
    int c;
    int gets[$];
    int puts[$];
    int switches;
    int longest;
    int near;
    int latest_old;
    int requests_before;
    limit_cycles = cycle + 200000;
    lat_min = 12;
    lat_max = 40;
    credit_delay = 4;

    // one credit: a get of four transfers on one page
    // A credit that reaches the block at edge t counts from the next cycle, so the next request is
    // seen at edge t + 2 when none is held back.
    set_request_pool(1);
    request_log.delete();
    ea = scoreboard::page_base(1, 1);
    c = scoreboard::plain_at(0, 2, 512, ea);
    requests_before = fab_requests;
    send(c);
    start = cycle;
    while (commands[c].done < 0 && cycle - start < 5000) @(posedge clk);
    if (commands[c].done < 0) begin
      fail($sformatf("512-byte get with a pool of one request credit not done after 5000 cycles, %0d of its 4 requests sent",
                     fab_requests - requests_before));
      set_request_pool(FULL_REQ_CREDITS);
      credit_delay = 2;
      return;
    end
    wait_done(32'h4);
    requests_of(c, found);
    widest = 0;
    for (int i = 1; i < found.size(); i++) if (found[i].at - found[i - 1].at > widest) widest = found[i].at - found[i - 1].at;
    if (found.size() != 4) fail($sformatf("512-byte get with one request credit sent %0d requests for its 4 transfers", found.size()));
    if (widest > credit_delay + 2)
      fail($sformatf("requests of one get %0d cycles apart with one request credit returned %0d cycles after each, expected %0d",
                     widest, credit_delay, credit_delay + 2));
    $display("pool of 1 request credit: 512-byte get done %0d cycles after it was offered, requests %0d cycles apart",
             commands[c].done - start, widest);

    // gets and puts side by side, both directions offering transfers with one spare credit
    // A first pass leaves the pages in the TLB, so that no refill keeps a direction from offering. With
    // one credit the direction whose turn it is takes it, so the requests must alternate. The credits
    // come back after 4 to 7 cycles, so that the turn is also held across idle cycles of every length.
    credit_spread = 3;
    for (int pool = 1; pool <= 3; pool++) begin
      longint unsigned get_ea[3];
      longint unsigned put_ea[3];
      set_request_pool(pool);
      for (int i = 0; i < 3; i++) begin
        get_ea[i] = scoreboard::page_base(1 + i, 1);
        put_ea[i] = scoreboard::page_base(1 + i, 1);
        send(scoreboard::plain_at(0, 4 + i, 1024, get_ea[i]));
        send(scoreboard::plain_at(1, 8 + i, 1024, put_ea[i]));
      end
      wait_sent();
      wait_done(32'h0000_0770, 20000);

      request_log.delete();
      gets.delete();
      puts.delete();
      for (int i = 0; i < 3; i++) begin
        gets.push_back(scoreboard::plain_at(0, 4 + i, 1024, get_ea[i]));
        puts.push_back(scoreboard::plain_at(1, 8 + i, 1024, put_ea[i]));
        send(gets[i]);
        send(puts[i]);
      end
      start = cycle;
      wait_sent();
      wait_done(32'h0000_0770, 20000);
      longest = direction_run(gets, puts, switches);
      if (pool == 1 && longest > 1)
        fail($sformatf("%0d requests of one direction in a row with one request credit while both directions had transfers to request", longest));
      if (longest > 3)
        fail($sformatf("%0d requests of one direction in a row with a pool of %0d while both directions had transfers to request", longest, pool));
      $display("pool of %0d request credits: 3 gets and 3 puts of 1 KB in %0d cycles, %0d direction changes, at most %0d requests of one direction in a row",
               pool, cycle - start, switches, longest);
    end
    credit_spread = 0;

    // invalidates during traffic, against the D + 5 check of every request
    for (int pool = 1; pool <= 3; pool++) begin
      set_request_pool(pool);
      near = 0;
      latest_old = -1;
      for (int k = 0; k < 6; k++) begin
        longint data_edge;
        request_log.delete();
        send(scoreboard::plain(0, 19, 4096, 1));
        send(scoreboard::plain(1, 20, 4096, 2));

        // The invalidate follows the fourth request by up to eight cycles, so that requests are
        // still leaving around it at every pool and from every start state.
        while (request_log.size() < 4) @(posedge clk);
        repeat (range(0, 8)) @(posedge clk);
        invalidate_at(cycle + 2);
        data_edge = epoch_end[epoch - 1];
        wait_done(32'h0018_0000);
        foreach (request_log[i]) begin
          if (request_log[i].at > data_edge && request_log[i].at <= data_edge + 8) near++;
          if (request_log[i].epoch < epoch && request_log[i].at - data_edge > latest_old) latest_old = int'(request_log[i].at - data_edge);
        end
      end
      if (near == 0) fail($sformatf("bench: no request within eight edges of an invalidate with a pool of %0d", pool));
      $display("pool of %0d request credits: 6 invalidates under traffic, %0d requests from D + 1 to D + 8, old translations up to D + %0d",
               pool, near, latest_old);
    end
    set_request_pool(1);
    counterexample_p1(0, 14);
    counterexample_p1(1, 15);

    credit_delay = 2;
    set_request_pool(FULL_REQ_CREDITS);
  endtask

  task automatic test_translation();
    // R7, R8: misses, faults, permissions, invalidates and stale responses
    longint unsigned ea;
    logic [31:0] v;
    int c;
    int c2;
    limit_cycles = cycle + 300000;
    walker_lat_min = 3;
    walker_lat_max = 30;
    walker_ready_pct = 60;
    lat_min = 12;
    lat_max = 50;

    // six pages on one TLB set, twice over
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 6; k++)
        send(scoreboard::plain_at(k % 2, k, 1024, scoreboard::segment_ea(3) + 64'h0200_0000 + 64'h4_0000 * k + 64'h200));
      wait_sent();
      wait_done(32'h3F);
    end

    // entry 7 repeats entry 2's ESID, so entry 2 must give the VSID
    send(scoreboard::plain(0, 7, 256, 2));
    send(scoreboard::plain(1, 7, 256, 2));
    wait_sent();
    wait_done(32'h80);

    // refill faults and permissions
    ea = scoreboard::page_base(1, 3);
    scoreboard::set_page(ea + 64'h1000, 2'b11, 1);
    send(scoreboard::plain_at(0, 8, 3 * 4096, ea));
    ea = scoreboard::page_base(1, 3);
    scoreboard::set_page(ea + 64'h1000, 2'b11, 1);
    send(scoreboard::plain_at(1, 9, 3 * 4096, ea));
    ea = scoreboard::page_base(1, 1);
    scoreboard::set_page(ea, 2'b11, 1);
    send(scoreboard::plain_at(0, 10, 256, ea));
    ea = scoreboard::page_base(2, 1);
    scoreboard::set_page(ea, 2'b01, 0);
    send(scoreboard::plain_at(1, 11, 256, ea));
    send(scoreboard::plain_at(0, 12, 256, ea + 64'h400));
    ea = scoreboard::page_base(2, 1);
    scoreboard::set_page(ea, 2'b10, 0);
    send(scoreboard::plain_at(0, 13, 256, ea));
    send(scoreboard::plain_at(1, 14, 256, ea + 64'h400));
    ea = scoreboard::page_base(2, 1);
    scoreboard::set_page(ea, 2'b00, 0);
    send(scoreboard::plain_at(0, 15, 256, ea));
    send(scoreboard::plain_at(1, 15, 256, ea + 64'h400));
    wait_sent();
    wait_done(32'hFF00);

    // invalidate at each step of the first lookup
    walker_ready_pct = 100;
    for (int k = 0; k < 12; k++) begin
      c = scoreboard::plain(0, 16, 2048, 4);
      c2 = scoreboard::plain(1, 17, 2048, 5);
      send(c);
      send(c2);
      wait_enqueued(c);
      invalidate_at(commands[c].enq_hi + 3 + k);
      wait_done(32'h0003_0000);
    end

    // invalidate around the refill response, with the walker at a fixed latency
    walker_lat_min = 10;
    walker_lat_max = 10;
    // each command starts on a fresh page, because the TLB may still hold the page of the one before
    for (int k = -3; k < 5; k++) begin
      int requests_seen = refill_requests;
      longint wait_start_edge = cycle;
      c = scoreboard::plain_at(k % 2 != 0, 18, 1024, scoreboard::page_base(4, 1) + 64'h200);
      send(c);
      while (refill_requests == requests_seen && cycle - wait_start_edge < 2000) @(posedge clk);
      if (refill_requests == requests_seen) fail($sformatf("command %0d on a fresh page sent no refill request", c));
      invalidate_at(u_walker.last_request + 11 + k);
      wait_done(32'h0004_0000);
    end

    // invalidate under long streams, then wait for the old transfers
    walker_lat_min = 3;
    walker_lat_max = 20;
    lat_min = 100;
    lat_max = 200;
    send(scoreboard::plain(0, 19, 16384, 1));
    send(scoreboard::plain(1, 20, 16384, 2));
    repeat (500) @(posedge clk);
    invalidate_at(cycle + 2);
    check_tlb_drained();
    wait_done(32'h0018_0000);
    lat_min = 12;
    lat_max = 50;

    // the same with scarce request credits, so that requests wait in the block as the invalidate acts
    credit_delay = 40;
    for (int k = 0; k < 8; k++) begin
      send(scoreboard::plain(0, 19, 4096, 1));
      send(scoreboard::plain(1, 20, 4096, 2));
      repeat (range(60, 160)) @(posedge clk);
      invalidate_at(cycle + 2);
      wait_done(32'h0018_0000);
    end
    credit_delay = 2;

    // responses with a wrong VSID or page ahead of every real one
    walker_stale_pct = 100;
    for (int i = 0; i < 8; i++) send(scoreboard::plain(i % 2, 21, 128 * range(1, 40)));
    wait_sent();
    wait_done(32'h0020_0000);
    walker_stale_pct = 0;

    // an unsolicited response for a page about to be used must be dropped
    ea = scoreboard::page_base(3, 1);
    c = scoreboard::plain_at(0, 22, 256, ea);
    begin
      longint unsigned vsid;
      void'(scoreboard::slb_lookup(ea, vsid));
      u_walker.inject(40'(vsid), 16'(ea >> 12), 2'b11, 0);
    end
    repeat (20) @(posedge clk);
    if (u_walker.owed.size() != 0) fail("unsolicited refill response not taken");
    send(c);
    wait_sent();
    wait_done(32'h0040_0000);

    // refill outstanding across rst_n: the walker drops it
    walker_lat_min = 80;
    walker_lat_max = 80;
    ea = scoreboard::page_base(4, 1);
    c = scoreboard::plain_at(0, 23, 64, ea);
    send(c);
    while (u_walker.owed_answers == 0) @(posedge clk);
    repeat (4) @(posedge clk);
    reg_expect(TLB_STATUS, 32'h2, 32'h2);
    pulse_rst(8);
    walker_lat_min = 3;
    walker_lat_max = 12;
    send(scoreboard::plain_at(0, 23, 64, ea));
    wait_sent();
    wait_done(32'h0080_0000);

    // a walker that keeps its response across the reset: the block drops it by VSID and page
    walker_keep = 1;
    walker_lat_min = 60;
    walker_lat_max = 60;
    ea = scoreboard::page_base(4, 8);
    send(scoreboard::plain_at(0, 24, 64, ea));
    while (u_walker.owed_answers == 0) @(posedge clk);
    pulse_rst(8);
    walker_lat_min = 3;
    walker_lat_max = 12;
    send(scoreboard::plain_at(0, 24, 64, ea + 64'h5000));
    wait_sent();
    wait_done(32'h0100_0000);
    walker_keep = 0;
    walker_ready_pct = 100;
    small_pool_check();
    check_idle();
    link_window_report();
  endtask

  // ORDERING
  task automatic test_ordering();
    // R5: fences and barriers across directions
    longint unsigned ea;
    int p;
    int g;
    int long_put;
    int fenced;
    int passed = 0;
    logic [31:0] mask = '0;
    limit_cycles = cycle + 200000;
    lat_min = 20;
    lat_max = 70;

    // put, then a fenced get of the same EA, then both directions
    ea = scoreboard::alloc_ea(slb_esid[1], 2048, 0);
    p = scoreboard::plain_at(1, 3, 1024, ea);
    g = scoreboard::plain_at(0, 3, 1024, ea, 1, 0);
    send(p);
    send(g);
    send(scoreboard::plain(0, 3, 512));
    send(scoreboard::plain(1, 3, 512));
    send(scoreboard::plain(0, 4, 256));
    wait_sent();
    wait_done(32'h18);
    for (int i = 0; i < 64; i++)
      if (ls_mem[ls_line(commands[g].lsa + 16 * i)] !== ls_mem[ls_line(commands[p].lsa + 16 * i)]) begin
        fail($sformatf("fenced get read line %0d before the put wrote it", i));
        break;
      end

    // get, then a fenced put of the same local store
    g = scoreboard::plain(0, 5, 1024);
    p = scoreboard::new_plain(1, 5, 1024, commands[g].lsa, scoreboard::alloc_ea(slb_esid[2], 1024, 0), 1, 0, 0);
    send(g);
    send(p);
    wait_sent();
    wait_done(32'h20);

    // barrier: later commands of its group wait, and later ones of each held direction
    group_lat[6] = 150;
    send(scoreboard::plain(0, 6, 2048));
    send(scoreboard::plain(1, 6, 512, -1, -1, 0, 1));
    send(scoreboard::plain(0, 6, 256));
    send(scoreboard::plain(1, 6, 256));
    send(scoreboard::plain(1, 7, 256));
    send(scoreboard::plain(0, 7, 256));
    send(scoreboard::plain(0, 8, 256, -1, -1, 0, 1));
    send(scoreboard::plain(1, 8, 256, -1, -1, 1, 0));
    wait_sent();
    wait_done(32'h1C0);
    group_lat[6] = -1;

    // a fenced get behind a long put while small gets of other groups pass
    group_lat[5] = 400;
    long_put = scoreboard::plain(1, 5, 16384);
    send(long_put);
    for (int i = 0; i < 140; i++) begin
      int gr = range(9, 31);
      mask[gr] = 1;
      send(scoreboard::plain(0, gr, 16));
    end
    fenced = scoreboard::plain(0, 5, 256, -1, -1, 1, 0);
    send(fenced);
    wait_sent();
    wait_done(mask | 32'h20, 200000);
    for (int c = long_put + 1; c < fenced; c++)
      if (commands[c].done >= 0 && commands[c].done < commands[long_put].done) passed++;
    $display("%0d small gets completed while the long put of group 5 ran", passed);
    if (passed < 130) fail($sformatf("only %0d small gets passed the long put, so the sequence numbers did not wrap", passed));
    group_lat[5] = -1;

    // fenced gets in queue slots 7 and 45, which a deep queue from idle reaches in enqueue order
    group_lat[10] = 400;
    long_put = scoreboard::plain(1, 10, 4096);
    send(long_put);
    for (int i = 1; i < 48; i++) begin
      if (i == 7 || i == 45) send(scoreboard::plain(0, 10, 256, -1, -1, 1, 0));
      else send(scoreboard::plain(1, 11, 16));
    end
    wait_sent();
    wait_done(32'h0C00);
    group_lat[10] = -1;

    // random fences and barriers in a few groups
    for (int i = 0; i < 60; i++) begin
      int c = scoreboard::plain(chance(50), range(0, 3), 16 * range(1, 64), -1, -1, chance(25), chance(10));
      send(c);
    end
    wait_sent();
    wait_done(32'hF);
    check_idle();
  endtask

  // ERRORS
  task automatic test_errors();
    // illegal commands, SLB misses, fabric and protocol errors
    int size[$] = {0, 3, 6, 12, 24, 16400, 32767, 2, 4, 8, 4, 16, 32, 1, 16384 + 16, 8};
    int ea_off[$] = {0, 0, 0, 0, 0, 0, 0, 1, 2, 4, 4, 8, 0, 3, 0, 8};
    int lsa_off[$] = {0, 0, 0, 0, 0, 0, 0, 1, 2, 4, 8, 8, 4, 5, 0, 0};
    limit_cycles = cycle + 200000;

    // illegal sizes and alignment
    foreach (size[i]) begin
      longint unsigned ea = scoreboard::alloc_ea(slb_esid[range(0, 5)], (size[i] < 16 ? 16 : size[i]) + 256, 0) + ea_off[i];
      int lsa = scoreboard::alloc_ls(size[i] + 32) + lsa_off[i];
      send(scoreboard::new_plain(i % 2, 10 + i % 8, size[i], lsa, ea));
    end
    send(scoreboard::plain(0, 18, 1024));
    send(scoreboard::plain(1, 18, 1024));
    wait_sent();
    wait_done(32'h0007_FC00);

    // SLB misses: an unmapped segment, then an entry with its valid bit clear
    send(scoreboard::new_plain(0, 19, 64, scoreboard::alloc_ls(80), ({32'h0001_2345, 4'hC} << 28) + 64'h1000));
    send(scoreboard::new_plain(1, 19, 64, scoreboard::alloc_ls(80), ({32'h0001_2345, 4'hC} << 28) + 64'h2000));

    // segments one ESID bit away from a valid entry, in both directions
    for (int b = 0; b < 36; b++) begin
      longint unsigned esid = slb_esid[b % 6] ^ (64'd1 << b);
      send(scoreboard::new_plain(b % 2, 19, 16, scoreboard::alloc_ls(32), (esid << 28) + 64'h40 * b));
      send(scoreboard::new_plain(1 - b % 2, 19, 16, scoreboard::alloc_ls(32), (esid << 28) + 64'h40 * b + 64'h20));
    end
    wait_sent();
    wait_done(32'h0008_0000);

    // entry 3 moved to an ESID with bit 3 set, so its old segment must miss
    slb_esid[3] ^= 64'h8;
    reg_write(SLB + 16 * 3, 32'(slb_esid[3]));
    scoreboard::slb_winners();
    for (int d = 0; d < 2; d++) begin
      send(scoreboard::new_plain(d, 19, 16, scoreboard::alloc_ls(32), ((slb_esid[3] ^ 64'h8) << 28) + 64'h40 * d));
      send(scoreboard::plain(d, 19, 64, 3));
    end
    wait_sent();
    wait_done(32'h0008_0000);
    program_slb();
    reg_write(SLB + 16 * 5 + 4, {1'b0, 27'd0, slb_esid[5][35:32]});
    slb_valid[5] = 0;
    scoreboard::slb_winners();
    send(scoreboard::plain(0, 20, 64, 5));
    send(scoreboard::plain(1, 20, 64, 5));
    send(scoreboard::plain(0, 21, 64, 4));
    wait_sent();
    wait_done(32'h0030_0000);
    program_slb();

    // fabric read errors and write errors
    rsp_err_pct = 40;
    ack_err_pct = 40;
    for (int i = 0; i < 16; i++) send(scoreboard::plain(i % 2, 22 + i % 4, 128 * range(1, 16)));
    wait_sent();
    wait_done(32'h03C0_0000);
    rsp_err_pct = 0;
    ack_err_pct = 0;
    check_errors(32'hFFFF_FFFF);

    // protocol errors
    reg_expect(FABRIC_STATUS, 32'h1, 32'h3);
    for (int i = 0; i < 6; i++) begin
      case (i)
        0: u_ring_stop.inject_rsp({1'b0, 6'd63}, 0);
        1: u_ring_stop.inject_ack({1'b1, 6'd62});
        2: u_ring_stop.inject_ack({1'b0, 6'd0});
        3: u_ring_stop.inject_rsp({1'b0, 6'd2}, 3);
        4: u_ring_stop.inject_rsp({1'b1, 6'd1}, 0);
        default: u_ring_stop.inject_ack({1'b1, 6'(outstanding + 3)});
      endcase
      repeat (10) @(posedge clk);
      reg_expect(FABRIC_STATUS, 32'h3, 32'h3);
      reg_write(FABRIC_STATUS, 32'h1);
      reg_expect(FABRIC_STATUS, 32'h3, 32'h3);
      reg_write(FABRIC_STATUS, 32'h2);
      reg_expect(FABRIC_STATUS, 32'h1, 32'h3);
    end

    // a second beat of one index
    // A copy needs a free edge among the beats of its transfer, so rounds are sent until one was placed.
    dup_pct = 100;
    begin
      int placed = u_ring_stop.injected;
      for (int round = 0; round < 8 && u_ring_stop.injected == placed; round++) begin
        for (int i = 0; i < 4; i++) send(scoreboard::plain(0, 26, 512));
        wait_sent();
        wait_done(32'h0400_0000);
      end
      if (u_ring_stop.injected == placed) fail("bench: no second copy of a beat could be placed");
    end
    dup_pct = 0;
    reg_expect(FABRIC_STATUS, 32'h3, 32'h3);
    reg_write(FABRIC_STATUS, 32'h2);
    check_idle();
  endtask

  // AHB-LITE
  task automatic proxy_burst_check();
    int stalls_seen = cmd_stalls;
    int proxies[3];
    longint last_accept;
    int first;
    cmd_longest_stall = 0;
    first = command_count;
    for (int i = 0; i < 60; i++) send(scoreboard::plain(0, 13 + i % 2, 16));
    while (!cmd_valid) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      proxies[i] = scoreboard::plain(i % 2, 15, 16);
      send_proxy(proxies[i]);
    end
    wait_sent();
    last_accept = commands[first + 59].enq_hi;
    foreach (proxies[i])
      if (commands[proxies[i]].enq_lo > last_accept - 8)
        fail("bench: proxy commands did not land inside the command burst");
    if (cmd_stalls - stalls_seen != 3)
      fail($sformatf("command port waited %0d cycles for 3 proxy commands, expected 3", cmd_stalls - stalls_seen));
    if (cmd_longest_stall > 1) fail($sformatf("command port waited %0d cycles in a row beside proxy commands", cmd_longest_stall));
    wait_done(32'h0000_E000);
  endtask

  // software's wait for the proxy command to leave for the queue
  task automatic wait_proxy_taken(int c, int limit = 20000);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      reg_read(PROXY_STATUS, status);
      if (!status[0]) break;
      if (cycle - start > limit) begin
        fail($sformatf("proxy command %0d still waiting for the queue after %0d cycles", c, limit));
        return;
      end
      repeat (range(0, 20)) @(posedge clk);
    end
    commands[c].enq_hi = ahb_addr_edge;
  endtask

  // PROXY WRITE WITH THE QUEUE FULL AND DISPATCH OFF
  // Every queue slot holds a get that cannot start and the proxy command waits for a slot, so only
  // the CONFIG write pipelined behind the PROXY_CMD0 write can free the queue. A slave that held the
  // PROXY_CMD0 write until the proxy command was enqueued would lock the bus here.
  task automatic proxy_write_with_queue_full();
    logic [31:0] addr[2];
    logic [31:0] data[2];
    logic [31:0] v;
    logic [31:0] word;
    bit error[2];
    int waits[2];
    bit hung;
    int proxy;
    int first = command_count;
    longint start;
    longint enable_edge;
    int limit = 16;

    reg_write(CONFIG, 0);
    for (int i = 0; i < 64; i++) send(scoreboard::plain(0, 29, 16));
    wait_sent();
    start = cycle;
    do reg_read(QUEUE_STATUS, v); while (v[6:0] != 0 && cycle - start < 40);
    if (v[6:0] != 0) fail($sformatf("QUEUE_STATUS reads %0d free slots after 64 commands were taken, expected 0", v[6:0]));
    proxy = scoreboard::plain(0, 30, 16);
    send_proxy(proxy, 100000);
    reg_expect(PROXY_STATUS, 1, 32'h1);
    reg_read(PROXY_CMD0, word);

    // PROXY_CMD0 written, CONFIG = 1 behind it
    addr = '{PROXY_CMD0, CONFIG};
    data = '{~word, 32'h1};
    ahb_write_pair(addr, data, limit, error, waits, hung);
    if (hung) begin
      fail($sformatf("write to PROXY_CMD0 with the queue full and dispatch off: ahb_hreadyout low for over %0d wait states, the bus is locked",
                     limit));
      reg_write(CONFIG, 1);
    end else begin
      if (!error[0] || waits[0] != 1)
        fail($sformatf("write to PROXY_CMD0 while the proxy command waited: %s after %0d wait states, expected ERROR after 1",
                       response_name(error[0]), waits[0]));
      if (error[1] || waits[1] != 1)
        fail($sformatf("CONFIG write behind the refused proxy write: %s after %0d wait states, expected OKAY after 1",
                       response_name(error[1]), waits[1]));
    end
    enable_edge = ahb_data_edge;
    reg_expect(CONFIG, 1, 32'h1);
    reg_expect(PROXY_CMD0, word);

    // the 64 gets and the proxy command all run once dispatch is on
    wait_proxy_taken(proxy);
    wait_done(32'h6000_0000, 20000);
    if (command_count - first != 65) fail($sformatf("bench: %0d commands in the full-queue check, expected 65", command_count - first));
    for (int c = first; c < command_count; c++)
      if (commands[c].done < 0) fail($sformatf("command %0d of the full queue never completed", c));
      else if (commands[c].start <= enable_edge)
        fail($sformatf("command %0d started at %0d, before the CONFIG write at %0d", c, commands[c].start, enable_edge));
    if (!hung) $display("proxy write with the queue full and dispatch off: %s after %0d wait states, CONFIG write behind it %s, %0d commands done by %0d",
             response_name(error[0]), waits[0], response_name(error[1]), command_count - first, cycle);
  endtask

  // Every entry gets its own ESID bits 35:32 and the parity of its index as the valid bit, so a
  // read of any other entry differs in the nibble and, for a one-bit index change, in the valid bit.
  task automatic slb_high_readback();
    logic [3:0] nibble[8];
    logic [31:0] written[8];
    for (int i = 0; i < 8; i++) nibble[i] = 4'(2 * i + range(0, 1));
    for (int i = 7; i > 0; i--) begin
      int j = range(0, i);
      logic [3:0] swap = nibble[i];
      nibble[i] = nibble[j];
      nibble[j] = swap;
    end

    // all eight written, then all read back
    for (int i = 0; i < 8; i++) begin
      written[i] = {^3'(i), 27'(rand32()), nibble[i]};
      reg_write(SLB + 16 * i + 4, written[i]);
    end
    for (int i = 7; i >= 0; i--) reg_expect(SLB + 16 * i + 4, {written[i][31], 27'd0, written[i][3:0]});
    program_slb();
  endtask

  task automatic test_ahb();
    // R3, R10: registers, proxy commands, five counter updates
    logic [31:0] v;
    logic [31:0] w;
    int c;
    int c2;
    int p1;
    int p2;
    bit error;
    logic [31:0] held[4];
    logic [127:0] next;
    logic [31:0] unmapped[10] = '{32'h014, 32'h018, 32'h01C, 32'h040, 32'h07C, 32'h180, 32'h200, 32'h400, 32'h800, 32'hFFC};
    logic [2:0] sizes[3] = '{3'd0, 3'd1, 3'd3};
    limit_cycles = cycle + 200000;

    // reset values and the ID
    for (int i = 0; i < 4; i++) reg_expect(PROXY_CMD0 + 4 * i, 0);
    reg_expect(PROXY_STATUS, 0, 32'h1);
    reg_expect(TAG_ERROR, 0);
    reg_expect(CONFIG, 1, 32'h1);
    reg_expect(TLB_INVALIDATE, 0);
    reg_expect(32'hABCD_E03C, {24'h4D4643, 8'(outstanding)});
    check_idle();

    // read back
    for (int i = 0; i < 3; i++) begin
      w = rand32();
      reg_write(PROXY_CMD0 + 4 * i, w);
      reg_expect(PROXY_CMD0 + 4 * i, w);
    end
    for (int i = 0; i < 8; i++) begin
      reg_expect(SLB + 16 * i, 32'(slb_esid[i]));
      reg_expect(SLB + 16 * i + 4, {1'b1, 27'd0, slb_esid[i][35:32]}, 32'h8000_000F);
      reg_expect(SLB + 16 * i + 8, 32'(slb_vsid[i]));
      reg_expect(SLB + 16 * i + 12, {24'd0, slb_vsid[i][39:32]}, 32'hFF);
    end
    reg_write(TLB_INVALIDATE, 32'h0);
    reg_expect(TLB_INVALIDATE, 0);
    reg_write(TLB_INVALIDATE, 32'h1);
    scoreboard::new_epoch(ahb_data_edge);
    reg_expect(TLB_INVALIDATE, 0);

    // unmapped addresses and sizes other than a word
    foreach (unmapped[i]) begin
      reg_expect_error(0, unmapped[i]);
      reg_expect_error(1, unmapped[i]);
    end
    foreach (sizes[i]) begin
      reg_expect_error(1, CONFIG, sizes[i]);
      reg_expect_error(0, ID, sizes[i]);
      reg_expect_error(1, PROXY_CMD0 + 12, sizes[i]);
    end
    reg_expect(CONFIG, 1, 32'h1);
    reg_expect(PROXY_CMD0 + 12, 0);
    check_idle();

    // TAG_ERROR is write-one-to-clear
    send(scoreboard::new_plain(0, 3, 64, scoreboard::alloc_ls(80), ({32'h0001_2345, 4'hC} << 28) + 64'h1000));
    send(scoreboard::new_plain(1, 17, 64, scoreboard::alloc_ls(80), ({32'h0001_2345, 4'hC} << 28) + 64'h2000));
    wait_sent();
    do begin
      reg_read(TAG_COMPLETE, v);
      #(0.001);
      scoreboard::check_complete(v, ahb_addr_edge);
    end while (!(v[3] && v[17] && scoreboard::group_settled(32'h0002_0008, ahb_addr_edge)));
    reg_expect(TAG_ERROR, 32'h0002_0008);
    reg_write(TAG_ERROR, 32'h8);
    reg_expect(TAG_ERROR, 32'h0002_0000);
    reg_write(TAG_ERROR, 32'h0);
    reg_expect(TAG_ERROR, 32'h0002_0000);
    reg_write(TAG_ERROR, 32'h0002_0000);
    reg_expect(TAG_ERROR, 32'h0);
    for (int i = command_base; i < command_count; i++) if (commands[i].alive && !commands[i].retired) scoreboard::retire(i);
    group_error[3] = 0;
    group_error[17] = 0;

    // proxy commands
    for (int i = 0; i < 4; i++) send_proxy(scoreboard::plain(i % 2, 12, 256));
    wait_done(32'h1000);

    // proxy and command port in the same cycles
    proxy_burst_check();

    // five updates to one counter: enqueues, get and put completions, errors from both contexts
    lat_min = 20;
    lat_max = 26;
    for (int i = 0; i < 240; i++) begin
      case (range(0, 5))
        0, 1: send(scoreboard::plain(0, 28, 16));
        2, 3: send(scoreboard::plain(1, 28, 16));
        4: send(scoreboard::new_plain(0, 28, 16, scoreboard::alloc_ls(32), ({32'h0001_2345, 4'hC} << 28) + 64'h100 * i));
        default: send(scoreboard::new_plain(1, 28, 16, scoreboard::alloc_ls(32), ({32'h0001_2345, 4'hD} << 28) + 64'h100 * i));
      endcase
      if (i % 8 == 7) begin
        wait_sent();
        check_counts(32'h1000_0000);
      end
    end
    wait_sent();
    for (int i = 0; i < 10; i++) check_counts(32'h1000_0000);
    wait_done(32'h1000_0000);
    reg_expect(TAG_COUNT + 4 * 28, 0, 32'h7F);
    lat_min = 12;
    lat_max = 40;

    // dispatch disabled
    reg_write(CONFIG, 0);
    for (int i = 0; i < 5; i++) send(scoreboard::plain(i % 2, 24, 64));
    wait_sent();
    repeat (200) @(posedge clk);
    for (int i = command_count - 5; i < command_count; i++)
      if (commands[i].start >= 0) fail("a command started while CONFIG bit 0 was clear");
    reg_expect(QUEUE_STATUS, {10'd0, 6'(outstanding + 4), 2'd0, 6'(outstanding + 4), 1'b0, 7'd59}, 32'h003F_3F7F);
    reg_expect(TAG_COUNT + 4 * 24, 5, 32'h7F);
    reg_expect(TAG_COMPLETE, 32'hFEFF_FFFF);
    reg_write(CONFIG, 1);
    wait_done(32'h0100_0000);

    // gets fill the queue while dispatch is disabled, the proxy command taking the last slot but one
    reg_write(CONFIG, 0);
    for (int i = 0; i < 62; i++) send(scoreboard::plain(0, 23, 16));
    wait_sent();
    repeat (10) @(posedge clk);
    reg_expect(QUEUE_STATUS, 2, 32'h7F);
    p1 = scoreboard::plain(0, 22, 16);
    send_proxy(p1);
    repeat (4) @(posedge clk);
    reg_expect(PROXY_STATUS, 0, 32'h1);
    reg_expect(QUEUE_STATUS, 1, 32'h7F);
    send(scoreboard::plain(0, 23, 16));
    wait_sent();
    repeat (10) @(posedge clk);
    reg_expect(QUEUE_STATUS, 0, 32'h7F);
    reg_expect(TAG_COUNT + 4 * 23, 63, 32'h7F);
    reg_write(CONFIG, 1);
    wait_done(32'h00C0_0000, 20000);

    // a started command runs to completion after dispatch is disabled
    c = scoreboard::plain(0, 25, 16384);
    send(c);
    wait_start(c);
    reg_write(CONFIG, 0);
    c2 = scoreboard::plain(0, 25, 256);
    send(c2);
    while (commands[c].remaining > 0) @(posedge clk);
    repeat (100) @(posedge clk);
    if (commands[c2].start >= 0) fail("a command started while CONFIG bit 0 was clear");
    reg_write(CONFIG, 1);
    wait_done(32'h0200_0000);

    // queue full, a waiting proxy command and refused proxy writes
    // The gets of group 26 keep their long latency until the refused writes have been checked,
    // because each waits for its own refill and the later ones would otherwise free a slot early.
    group_lat[26] = 600;
    for (int i = 0; i < 70; i++) send(scoreboard::plain(0, 26, 16));
    repeat (200) @(posedge clk);
    reg_expect(QUEUE_STATUS, 0, 32'h7F);
    if (cmd_ready) fail("cmd_ready high with the queue full");
    p1 = scoreboard::plain(1, 27, 64);
    send_proxy(p1, 100000);
    reg_expect(PROXY_STATUS, 1, 32'h1);
    for (int i = 0; i < 4; i++) reg_read(PROXY_CMD0 + 4 * i, held[i]);

    // every word of the next command gets ERROR after the wait state and changes nothing
    p2 = scoreboard::plain(0, 27, 64);
    next = scoreboard::encode(p2);
    for (int i = 0; i < 4; i++) begin
      ahb_transfer(1, PROXY_CMD0 + 4 * i, next[32 * i +: 32], 3'd2, v, error);
      if (!error || ahb_waits != 1)
        fail($sformatf("write to PROXY_CMD%0d while the earlier proxy command waited: %s after %0d wait states, expected ERROR after 1",
                       i, response_name(error), ahb_waits));
    end
    for (int i = 0; i < 4; i++) reg_expect(PROXY_CMD0 + 4 * i, held[i]);
    reg_expect(PROXY_STATUS, 1, 32'h1);
    for (int c = command_base; c < command_count; c++)
      if (commands[c].group == 26 && commands[c].done >= 0 && commands[c].done <= ahb_addr_edge)
        fail("bench: a queue slot freed before the refused proxy writes were checked");
    group_lat[26] = -1;

    // the waiting command is the one enqueued, and the next is taken once PROXY_STATUS reads 0
    wait_proxy_taken(p1);
    for (int i = 0; i < 4; i++) reg_expect(PROXY_CMD0 + 4 * i, held[i]);
    send_proxy(p2);
    wait_sent();
    wait_done(32'h0C00_0000, 200000);
    if (commands[p1].done < 0) fail($sformatf("proxy command %0d, which waited for the queue, never completed", p1));
    if (commands[p2].done < 0) fail($sformatf("proxy command %0d, written once PROXY_STATUS read 0, never completed", p2));
    check_idle();
    slb_high_readback();
  endtask

  // LINK WINDOW
  // Each link's low run is counted from the edge at which it falls to the edge at which it rises,
  // for every fall while the checks are on, whatever the functional reset that caused it.
  localparam int RST_MIN_CYCLES = 8;
  localparam int LINK_LOW_MIN = RST_MIN_CYCLES + 4;
  bit     window_link_up[2];                        // fab_link_up, rfl_link_up at the sample before
  longint window_fall[2];
  int     window_falls[2];
  longint window_last[2];
  longint window_least[2];
  realtime clk_edge_time;                           // latest rising edge of clk

  initial begin
    window_link_up = '{0, 0};
    window_fall = '{-1, -1};
    window_falls = '{0, 0};
    window_last = '{-1, -1};
    window_least = '{-1, -1};
    clk_edge_time = 0;
  end

  always @(posedge clk) clk_edge_time = $realtime;

  // Sampled at the falling edge, half a cycle ahead of the ring stop and the walker, so that this
  // check fails first and prints the figures before the simulator stops on the failure.
  always @(negedge clk) begin
    automatic logic [1:0] links = {rfl_link_up, fab_link_up};
    automatic bit short_window[2] = '{0, 0};
    for (int link = 0; link < 2; link++) begin
      if (window_link_up[link] && links[link] === 1'b0 && checks_on) begin
        window_fall[link] = cycle;
        window_falls[link]++;
      end
      if (!window_link_up[link] && links[link] === 1'b1 && window_fall[link] >= 0) begin
        window_last[link] = cycle - window_fall[link];
        if (window_least[link] < 0 || window_last[link] < window_least[link]) window_least[link] = window_last[link];
        short_window[link] = window_last[link] < LINK_LOW_MIN;
        window_fall[link] = -1;
      end
      window_link_up[link] = links[link] === 1'b1;
    end

    if (short_window[0] || short_window[1]) begin
      link_window_figures();
      for (int link = 0; link < 2; link++)
        if (short_window[link])
          fail($sformatf("%s low for %0d cycles after a functional reset, expected at least %0d",
                         link == 0 ? "fab_link_up" : "rfl_link_up", window_last[link], LINK_LOW_MIN));
    end
  end

  function automatic void link_window_figures();
    if (window_least[0] >= 0) $display("FIGURE fab_link_low_cycles %0d", window_least[0]);
    if (window_least[1] >= 0) $display("FIGURE rfl_link_low_cycles %0d", window_least[1]);
  endfunction

  task automatic link_window_report();
    if (window_least[0] < 0 || window_least[1] < 0) begin
      fail("bench: no link window was measured on both links");
      return;
    end
    $display("link windows measured: %0d of fab_link_up, %0d of rfl_link_up", window_falls[0], window_falls[1]);
    link_window_figures();
  endtask

  // FUNCTIONAL RESET
  task automatic reset_with_first_access(int cycles);
    logic [31:0] v;
    bit error;
    int c;
    int n = 0;
    longint rise;
    longint ok_edge = -1;
    logic [31:0] ok_value;

    #(period_ns * (0.05 + 0.9 * (rand32() % 1000) / 1000.0));
    rst_n = 0;
    u_ring_stop.junk_while_down = 1;
    fork
      begin
        repeat (4) @(posedge clk);
        reg_expect_error(chance(50), chance(50) ? TAG_COMPLETE : PROXY_CMD0);
      end
    join_none
    #(period_ns * cycles);
    u_ring_stop.junk_while_down = 0;

    // a command waits at the port as the reset ends; the SLB is empty, so it ends in error
    c = scoreboard::new_plain(0, 30, 16, scoreboard::alloc_ls(32), scoreboard::segment_ea(0) + 64'h10);
    cmd_queue.delete();
    send(c);
    rst_n = 1;
    rise = cycle;

    // back-to-back writes as the reset ends: ERROR until it has, OKAY from then on
    while (n < 12) begin
      ahb_transfer(1, SLB + 8, 32'h5A00 + n, 3'd2, v, error);
      if (!error && ok_edge < 0) begin
        ok_edge = ahb_addr_edge;
        ok_value = 32'h5A00 + n;
      end
      if (error && ahb_addr_edge >= rise + 4) fail($sformatf("AHB-Lite ERROR %0d edges after rst_n rose", ahb_addr_edge - rise));
      if (!error) break;
      n++;
    end
    if (ok_edge < 0 || ok_edge > rise + 6) fail("AHB-Lite not working soon after the reset ended");
    wait_link();
    reg_expect(SLB + 8, ok_value);
    wait_enqueued(c, 20);
    if (commands[c].enq_hi > rise + 4) fail($sformatf("first command taken %0d edges after rst_n rose", commands[c].enq_hi - rise));
    wait_done(32'h4000_0000);
    reg_expect(CONFIG, 1, 32'h1);
    reg_expect(TLB_STATUS, 1, 32'h3);
    check_idle();
    program_slb();
  endtask

  task automatic test_reset();
    // R6, R10: rst_n alone in mid-traffic, at its minimum length
    limit_cycles = cycle + 300000;
    lat_min = 12;
    lat_max = 80;

    // mid-traffic at a random phase
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 10; i++) begin
        if (chance(15)) send(scoreboard::random_list(range(0, 29)));
        else send(scoreboard::random_command(range(0, 29), 4096));
      end
      repeat (range(10, 300)) @(posedge clk);
      reset_with_first_access(round == 0 ? 8 : range(8, 12));
    end

    // a reset in each cycle of one transfer, then the same transfer again
    lat_min = 14;
    lat_max = 14;
    for (int dir = 0; dir < 2; dir++)
      for (int k = 0; k < 44; k++) begin
        int c = scoreboard::plain(dir, 1, 128, 0, 0);
        send(c);
        wait_enqueued(c);
        wait_cycle(commands[c].enq_hi + k);
        pulse_rst(8, 0);
        wait_link();
        program_slb(1);
        send(scoreboard::plain(dir, 1, 128, 0, 0));
        send(scoreboard::plain(!dir, 2, 128, 0, 0));
        wait_sent();
        wait_done(32'h6);
      end
    reg_expect(FABRIC_STATUS, 32'h1, 32'h3);
    program_slb();

    // one edge short of the minimum
    // The synchronizer takes a minimum rst_n one edge late at its fall or one edge early at its
    // rise when the edges of rst_n fall close to clk edges. Seven edges low stand in for both.
    lat_min = 12;
    lat_max = 80;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 10; i++) begin
        if (chance(15)) send(scoreboard::random_list(range(0, 29)));
        else send(scoreboard::random_command(range(0, 29), 4096));
      end
      repeat (range(10, 300)) @(posedge clk);
      reset_with_first_access(RST_MIN_CYCLES - 1);
    end

    lat_min = 12;
    lat_max = 40;
    for (int i = 0; i < 12; i++) send(scoreboard::random_command(i));
    wait_sent();
    wait_done(32'hFFF);
    check_idle();
    link_window_report();
  endtask

  // BUS AND TAP RESETS
  task automatic test_resets_other();
    // R9, R10: ahb_hresetn and trst_n alone and with rst_n, and across the TAP-to-BIST crossing
    logic [31:0] v;
    logic [63:0] d;
    longint cycles;
    int abort_after[$];
    limit_cycles = cycle + 400000;
    lat_min = 20;
    lat_max = 90;
    tap_idle(2);

    // ahb_hresetn alone for one cycle in mid-traffic, during a transfer
    for (int i = 0; i < 12; i++) send(scoreboard::random_command(i, 4096));
    for (int i = 0; i < 6; i++) begin
      fork
        begin
          logic [31:0] unused;
          bit error;
          ahb_transfer(i % 2, i % 2 ? CONFIG : ID, 32'h1, 3'd2, unused, error);
        end
        begin
          repeat (range(0, 2)) @(posedge clk);
          @(negedge clk);
          ahb_hresetn <= 0;
          @(negedge clk);
          ahb_hresetn <= 1;
        end
      join
      @(posedge clk);
      reg_expect(ID, {24'h4D4643, 8'(outstanding)});
      reg_expect(CONFIG, 1, 32'h1);
    end
    wait_sent();
    wait_done(32'hFFF);

    // trst_n alone at its minimum length, then a TAP access at once
    for (int i = 0; i < 12; i++) send(scoreboard::random_command(i, 4096));
    tap_ir(IR_BYPASS);
    tap_reset();
    tap_idcode_check();
    tap_ir(IR_BYPASS);
    for (int i = 0; i < 5; i++) begin
      bit unused;
      tap_step(1, 0, unused);
    end
    tap_idle();
    tap_idcode_check();
    wait_sent();
    wait_done(32'hFFF);
    if (!fab_link_up) fail("fab_link_up fell on a TAP reset");

    // all three resets together at their minimum lengths
    for (int i = 0; i < 12; i++) send(scoreboard::random_command(i, 4096));
    repeat (range(50, 200)) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 0;
    trst_n = 0;
    ahb_hresetn = 0;
    u_ring_stop.junk_while_down = 1;
    #(period_ns);
    ahb_hresetn = 1;
    #(period_ns * 7.0);
    u_ring_stop.junk_while_down = 0;
    cmd_queue.delete();
    rst_n = 1;
    #(80.0 - period_ns * 8.0);
    trst_n = 1;
    tms = 0;
    // trst_n rises at any tck phase, so one idle step leaves Test-Logic-Reset before the scan
    tap_idle();
    tap_idcode_check();
    wait_link();
    check_idle();
    program_slb();

    // a TAP reset in each clk cycle of the crossing stops MBIST and frees the logic
    // Case k lowers trst_n in the cycle after the k-th edge that follows the first edge to sample
    // the run bit, so case 0 is the shortest hold that starts the engine (5 edges). Case -1 lowers it
    // before that edge, and the engine must not start.
    // Every cycle is run up to k = 23, where the hold alone outlasts a minimum rst_n plus the 16
    // settling cycles and the collars are on the engine. Later cases only lengthen the hold, so
    // three more end the march, the drain and the finished engine.
    abort_after.delete();
    for (int k = -1; k <= 23; k++) abort_after.push_back(k);
    abort_after.push_back(1000);
    abort_after.push_back(2580);
    abort_after.push_back(2600);
    foreach (abort_after[i]) begin
      int k = abort_after[i];
      int falls[2] = window_falls;
      send(scoreboard::plain(i % 2, 3, 1024));
      tap_ir(IR_MBIST_CTRL);
      tap_dr_shift(1, 64'd1, d);
      tap_dr_update();
      if (k < 0) begin
        #((clk_edge_time + period_ns - $realtime) / 2.0);
        if (cycle != tap_update_cycle) fail("bench: trst_n of case -1 fell after the first edge that samples the run bit");
      end else begin
        repeat (k + 1) @(posedge clk);
        #(period_ns * 0.3);
      end
      trst_n = 0;
      #(80.0);
      trst_n = 1;
      tms = 0;
      cmd_queue.delete();
      repeat (40) @(posedge clk);
      wait_link();
      if (rst_low_run == 0 && !cmd_ready) fail("cmd_ready low after the TAP reset released the logic");
      tap_idle();
      expect_bist_status('0);
      if (k < 0) begin
        if (window_falls[0] != falls[0] || window_falls[1] != falls[1])
          fail("the links fell on an MBIST start that trst_n ended before the run bit was sampled");
        $display("MBIST start ended by trst_n, case %0d: the engine did not start", k);
      end else begin
        if (window_falls[0] != falls[0] + 1 || window_falls[1] != falls[1] + 1)
          fail($sformatf("case %0d of the MBIST start ended by trst_n did not take both links down once", k));
        $display("MBIST start ended by trst_n, case %0d: fab_link_up low %0d cycles, rfl_link_up low %0d",
                 k, window_last[0], window_last[1]);
      end
      program_slb();
      send(scoreboard::plain(0, 4, 256));
      wait_sent();
      wait_done(32'h18);
    end

    // rst_n in the crossing and after: MBIST runs on and its status stays
    for (int k = 1; k < 6; k += 3) begin
      tap_ir(IR_MBIST_CTRL);
      tap_dr_shift(1, 64'd1, d);
      tap_dr_update();
      logic_held = 1;
      wait_cycle(tap_update_cycle + k);
      pulse_rst(8, 0);
      bist_hold = 1;
      finish_bist(cycles);
      pulse_rst(8, 0);
      bist_hold = 1;
      expect_bist_status(11'b1);
      release_bist();
      expect_bist_status(11'b1);
      send(scoreboard::plain(1, 5, 512));
      wait_sent();
      wait_done(32'h20);
    end
    tap_reset();
    tap_idle();
    expect_bist_status('0);
    check_idle();
    link_window_report();
  endtask

  // RANDOM TRAFFIC
  task automatic random_phase(int commands_to_send, bit polls);
    logic [31:0] retired;
    int sent = 0;
    while (sent < commands_to_send) begin
      int c;
      if (command_count - command_base > 0 && scoreboard::busy_groups() == 32'hFFFF_FFFF) begin
        retire_complete(retired);
        continue;
      end
      while (ls_reserved_lines > LS_LINES / 2) begin
        retire_complete(retired);
        repeat (20) @(posedge clk);
      end
      begin
        int g = range(0, 31);
        if (chance(10)) c = scoreboard::random_list(g);
        else c = scoreboard::plain(chance(50), g, chance(40) ? 16 * range(1, 4) : scoreboard::random_size() > 8192 ? 2048 : scoreboard::random_size(),
                       -1, -1, chance(8), chance(3));
      end
      if (chance(10)) send_proxy(c, 6, 1);
      else send(c);
      sent++;
      if (polls && chance(30)) begin
        retire_complete(retired);
        check_counts(32'(1) << range(0, 31));
      end
      if (chance(20)) repeat (range(1, 40)) @(posedge clk);
    end
    wait_sent();
    wait_done(scoreboard::busy_groups(), 200000);
  endtask

  task automatic test_random();
    // R2, R11: random traffic, beat orders, back-pressure while polling
    limit_cycles = cycle + 400000;
    walker_lat_min = 2;
    walker_lat_max = 20;

    // even beats first, then random order, with the latency check
    latency_check = 1;
    beat_order = 1;
    lat_min = 16;
    lat_max = 48;
    random_phase(40, 0);
    beat_order = 0;
    random_phase(40, 0);
    latency_check = 0;

    // back-pressure on both local-store ports and the walker, polling as data lands
    ls_wr_ready_pct = 60;
    ls_rd_ready_pct = 75;
    walker_ready_pct = 60;
    lat_min = 10;
    lat_max = 120;
    random_phase(150, 1);
    ls_wr_ready_pct = 100;
    ls_rd_ready_pct = 100;
    walker_ready_pct = 100;
    check_idle();
  endtask

  // SMALL TRANSFERS
  task automatic test_small();
    // sizes 1 to 8 at every aligned offset, 16-byte beats, page and block crossings, local-store wrap
    int group = 0;
    limit_cycles = cycle + 200000;

    for (int s = 1; s <= 8; s *= 2) begin
      for (int off = 0; off < 16; off += s) begin
        send(scoreboard::plain(0, group, s, -1, 16 * range(0, 15) + off));
        send(scoreboard::plain(1, group + 1, s, -1, 16 * range(0, 15) + off));
      end
      group += 2;
    end
    for (int b = 0; b < 8; b++) begin
      send(scoreboard::plain(0, 8, 16, -1, 16 * b));
      send(scoreboard::plain(1, 9, 16, -1, 16 * b));
    end
    wait_sent();
    wait_done(32'h3FF);

    // crossings of a 128-byte block and of a page
    for (int i = 0; i < 6; i++) begin
      longint unsigned ea = scoreboard::page_base(range(0, 6), 2) + 64'h1000 - 64'(16 * range(1, 12));
      send(scoreboard::plain_at(i % 2, 10, 16 * range(2, 24), ea));
      send(scoreboard::plain(i % 2, 11, 32, -1, 112));
      send(scoreboard::plain(i % 2, 11, 16 * range(2, 40), -1, 16 * range(1, 7)));
    end
    wait_sent();
    wait_done(32'hC00);

    // local-store addresses wrap at 256 KB
    for (int dir = 0; dir < 2; dir++) begin
      int lines = 12;
      int first = LS_LINES - 4;
      int c;
      wait_done(32'h1000);
      if (!scoreboard::ls_free_run(first, lines)) fail("bench: the end of the local store is in use");
      for (int i = 0; i < lines; i++) ls_reserved[(first + i) % LS_LINES] = 1;
      c = scoreboard::new_plain(dir, 12, 128, first * 16, scoreboard::alloc_ea(slb_esid[0], 256, 0));
      commands[c].region_bytes = 16 * lines - 16;
      send(c);
      wait_sent();
      wait_done(32'h1000);
    end
    check_idle();
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  function automatic void requests_of(int c, ref request_t found[$]);
    found.delete();
    foreach (request_log[i]) if (request_log[i].command == c) found.push_back(request_log[i]);
  endfunction

  function automatic longint unsigned key_of(longint unsigned ea);
    longint unsigned vsid;
    void'(scoreboard::slb_lookup(ea, vsid));
    return page_key(vsid, int'((ea >> 12) & 16'hFFFF));
  endfunction

  // first refill request or response taken for the page after the given edge, or -1
  function automatic longint refill_after(longint unsigned key, bit response, longint after);
    foreach (refill_log[i])
      if (refill_log[i].key == key && refill_log[i].response == response && refill_log[i].at > after)
        return refill_log[i].at;
    return -1;
  endfunction

  function automatic string verdict(int errors_before);
    return errors == errors_before ? "pass" : "FAIL";
  endfunction

  task automatic wait_refill_request(int seen, int c);
    longint start = cycle;
    while (refill_requests == seen && cycle - start < 2000) @(posedge clk);
    if (refill_requests == seen) fail($sformatf("command %0d on a fresh page sent no refill request", c));
  endtask

  task automatic counterexample_m1();
    longint unsigned ea;
    longint unsigned fault_key;
    longint fault_edge;
    longint held_until;
    request_t found[$];
    int faulting;
    int follower;
    int companion;
    int guard = 0;
    int errors_before = errors;

    // two transfers on a good page, then a page that faults, with the fabric returns held back
    ea = scoreboard::page_base(2, 2) + 64'h1000 - 64'h100;
    scoreboard::set_page(ea + 64'h100, 2'b11, 1);
    fault_key = key_of(ea + 64'h100);
    request_log.delete();
    refill_log.delete();
    group_lat[1] = 300;
    faulting = scoreboard::plain_at(0, 1, 512, ea);
    follower = scoreboard::plain(0, 2, 256);
    send(faulting);
    send(follower);
    while (refill_after(fault_key, 1, -1) < 0 && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    fault_edge = refill_after(fault_key, 1, -1);
    if (fault_edge < 0) begin
      fail("bench: the faulting page was never refilled");
      return;
    end
    requests_of(faulting, found);
    if (found.size() == 0) begin
      fail($sformatf("get %0d sent no request before its refill fault", faulting));
      return;
    end
    held_until = found[0].at + 300 - 8;

    // a put of the same group outlives the get, so that a second completion would show in the count
    group_lat[1] = 900;
    companion = scoreboard::plain(1, 1, 128);
    send(companion);
    wait_start(companion);
    group_lat[1] = -1;
    wait_start(follower);
    wait_cycle(fault_edge + 12);
    if (cycle + 6 >= held_until) fail("bench: the get's returns arrived before its count could be read");
    reg_expect(TAG_COUNT + 4 * 1, 2, 32'h7F);
    reg_expect(TAG_COMPLETE, 0, 32'h2);

    // the get completes once its two transfers have landed
    guard = 0;
    while (commands[faulting].open_xfers > 0 && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    repeat (MARGIN + 2) @(posedge clk);
    if (commands[companion].open_xfers == 0) fail("bench: the companion put completed too early");
    reg_expect(TAG_COUNT + 4 * 1, 1, 32'h7F);
    reg_expect(TAG_ERROR, 32'h2, 32'h2);
    wait_sent();
    wait_done(32'h6);
    requests_of(faulting, found);
    if (found.size() != 2 || found[0].ea != ea || found[1].ea != ea + 64'h80)
      fail($sformatf("get %0d sent %0d requests for its 2 transfers before the faulting page", faulting, found.size()));
    $display("M1 %s: get into a faulting page, returns held: %0d requests for 2 transfers, group count 2 then 1, one completion with TAG_ERROR set (next get started %0d cycles before the returns)",
             verdict(errors_before), found.size(), held_until - commands[follower].start);
  endtask

  task automatic counterexample_m2();
    int guard = 0;
    int requests_before;
    int beats_before;
    int used_requests;
    int used_beats;
    longint first_edge;
    int errors_before = errors;

    // returns delayed, so that the reset finds request and data credits owed
    credit_delay = 300;
    for (int i = 0; i < 4; i++) begin
      send(scoreboard::plain(0, 3 + i, 1024));
      send(scoreboard::plain(1, 7 + i, 1024));
    end
    while ((u_ring_stop.req_credit_due.size() < 4 || u_ring_stop.wd_credit_due.size() < 8) && guard < 4000) begin
      @(posedge clk);
      guard++;
    end

    // the ring stop returns what it owed while the link is still low
    credit_keep = 1;
    pulse_rst(8, 0);
    wait_link();
    credit_keep = 0;
    if (u_ring_stop.req_owed_at_fall == 0 || u_ring_stop.wd_owed_at_fall == 0)
      fail("bench: no request or data credit was owed as the link fell");
    program_slb();

    // puts of whole blocks, starved of returns, may use no more than the full counts
    requests_before = fab_requests;
    beats_before = fab_beats;
    send(scoreboard::plain(1, 7, 1024, -1, 0));
    send(scoreboard::plain(1, 8, 1024, -1, 0));
    guard = 0;
    while (fab_requests == requests_before && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    first_edge = cycle;
    wait_cycle(first_edge + credit_delay - 4);
    used_requests = fab_requests - requests_before;
    used_beats = fab_beats - beats_before;
    if (used_requests > FULL_REQ_CREDITS)
      fail($sformatf("%0d requests after the reset before any credit came back, over %0d", used_requests, FULL_REQ_CREDITS));
    if (used_beats > FULL_WD_CREDITS)
      fail($sformatf("%0d put beats after the reset before any credit came back, over %0d", used_beats, FULL_WD_CREDITS));
    if (used_beats < FULL_WD_CREDITS || used_requests < FULL_REQ_CREDITS - 2)
      fail($sformatf("bench: the block used only %0d requests and %0d beats, so its credits were not exhausted", used_requests, used_beats));
    credit_delay = 2;
    wait_sent();
    wait_done(32'h0000_0180);
    $display("M2 %s: reset with %0d request and %0d data credits owed, returned while the link was low: held credits within the totals, %0d of %0d request and %0d of %0d data credits used before the first return",
             verdict(errors_before), u_ring_stop.req_owed_at_fall, u_ring_stop.wd_owed_at_fall,
             used_requests, FULL_REQ_CREDITS, used_beats, FULL_WD_CREDITS);
  endtask

  task automatic warm_pages(longint unsigned ea, int group);
    send(scoreboard::plain_at(0, group, 384, ea));
    wait_sent();
    wait_done(32'(1) << group);
  endtask

  task automatic counterexample_p1(bit put, int group);
    longint unsigned ea;
    longint relative[3];
    bit stage_hit[6];
    int late = 0;
    int latest_old = -1;
    int sweeps = 0;
    request_t found[$];
    int c;
    int errors_before = errors;

    // two transfers on one page, the second under the held translation, and one on the next page
    ea = scoreboard::page_base(1, 2) + 64'h1000 - 64'h100;
    foreach (stage_hit[s]) stage_hit[s] = 0;

    // request edges without an invalidate, from the command's acceptance
    warm_pages(ea, group);
    request_log.delete();
    c = scoreboard::plain_at(put, group, 384, ea);
    send(c);
    wait_sent();
    wait_done(32'(1) << group);
    requests_of(c, found);
    if (found.size() != 3) begin
      fail($sformatf("command %0d: %0d requests for its 3 transfers", c, found.size()));
      return;
    end
    foreach (found[i]) relative[i] = found[i].at - commands[c].enq_hi;

    for (longint offset = relative[0] - 6; offset <= relative[2] + 1; offset++) begin
      longint data_edge;
      warm_pages(ea, group);
      request_log.delete();
      c = scoreboard::plain_at(put, group, 384, ea);
      send(c);
      wait_enqueued(c);
      invalidate_at(commands[c].enq_hi + offset);
      data_edge = epoch_end[epoch - 1];
      wait_done(32'(1) << group);
      sweeps++;

      // requests already on the pins at the data phase must keep their undisturbed edges
      requests_of(c, found);
      if (found.size() != 3) fail($sformatf("command %0d: %0d requests for its 3 transfers, invalidate at %0d", c, found.size(), data_edge));
      foreach (found[i]) begin
        if (i < 3 && commands[c].enq_hi + relative[i] <= data_edge && found[i].at != commands[c].enq_hi + relative[i])
          fail($sformatf("bench: request %0d of command %0d at %0d, not at %0d as without the invalidate",
                         i, c, found[i].at, commands[c].enq_hi + relative[i]));
        if (found[i].at < data_edge + 5) begin
          if (found[i].epoch != epoch && found[i].at - data_edge > latest_old) latest_old = int'(found[i].at - data_edge);
        end else begin
          late++;
          if (found[i].epoch != epoch)
            fail($sformatf("command %0d: request at %0d, edge D + %0d, uses the translation from before the invalidate",
                           c, found[i].at, found[i].at - data_edge));
        end
      end
      foreach (relative[i]) begin
        longint distance = commands[c].enq_hi + relative[i] - data_edge;
        if (distance >= 0 && distance <= 5) stage_hit[5 - distance] = 1;
      end
    end
    foreach (stage_hit[s]) if (!stage_hit[s]) fail($sformatf("bench: no invalidate met a %s transfer in D%0d", put ? "put" : "get", s));
    $display("P1 %s: %s invalidate swept over %0d cycles through D0 to D5, pool of %0d request credits: each transfer requested once, %0d requests from D + 5 on under new translations, old ones up to D + %0d",
             verdict(errors_before), put ? "put" : "get", sweeps, u_ring_stop.req_granted, late, latest_old);
  endtask

  task automatic counterexample_p2();
    bit rmw_hit[7];
    int refills = 0;
    int errors_before = errors;

    walker_lat_min = 10;
    walker_lat_max = 10;
    foreach (rmw_hit[k]) rmw_hit[k] = 0;
    for (int k = 0; k < 7; k++) begin
      longint unsigned pages[4];
      longint first;
      longint data_edge;
      longint taken;
      int c;
      int seen;

      // three ways of one set valid, a fresh set each round
      for (int w = 0; w < 4; w++) pages[w] = scoreboard::segment_ea(4) + 64'h0300_0000 + 64'h1000 * (k + 1) + 64'h4_0000 * w;
      for (int w = 0; w < 3; w++) send(scoreboard::plain_at(0, 12, 64, pages[w] + 64'h100));
      wait_sent();
      wait_done(32'h1000);

      // the fourth page misses, and the invalidate's data phase falls k cycles after its response is taken
      seen = refill_requests;
      c = scoreboard::plain_at(0, 12, 64, pages[3] + 64'h100);
      send(c);
      wait_refill_request(seen, c);
      first = u_walker.last_request;
      invalidate_at(first + 10 + k);
      data_edge = epoch_end[epoch - 1];
      wait_done(32'h1000);
      taken = refill_after(key_of(pages[3]), 1, first);
      if (taken >= 0 && data_edge - taken >= 0 && data_edge - taken < 7) rmw_hit[data_edge - taken] = 1;

      // every page of the set must miss and refill again
      for (int w = 0; w < 4; w++) send(scoreboard::plain_at(0, 12, 64, pages[w] + 64'h200));
      wait_sent();
      wait_done(32'h1000);
      for (int w = 0; w < 4; w++)
        if (refill_after(key_of(pages[w]), 0, data_edge) < 0)
          fail($sformatf("page %h hit after the invalidate at %0d, %0d cycles after the refill response: a cleared way came back",
                         pages[w], data_edge, data_edge - taken));
        else refills++;
    end
    foreach (rmw_hit[k]) if (!rmw_hit[k]) fail($sformatf("bench: no invalidate fell %0d cycles after a refill response", k));
    walker_lat_min = 2;
    walker_lat_max = 12;
    $display("P2 %s: invalidate in each cycle from the refill response to the end of the read-modify-write: %0d of 28 pages of the invalidated sets refilled again",
             verdict(errors_before), refills);
  endtask

  task automatic counterexample_p3();
    int dropped = 0;
    int errors_before = errors;

    for (int lag = 1; lag <= 8; lag++) begin
      longint unsigned ea;
      longint unsigned key;
      longint first;
      longint data_edge;
      longint stale;
      longint again;
      request_t found[$];
      int c;
      int seen;

      // the walker answers lag cycles after the invalidate's data phase
      walker_lat_min = 4 + lag;
      walker_lat_max = 4 + lag;
      ea = scoreboard::page_base(5, 1) + 64'h200;
      key = key_of(ea);
      request_log.delete();
      seen = refill_requests;
      c = scoreboard::plain_at(0, 13, 64, ea);
      send(c);
      wait_refill_request(seen, c);
      first = u_walker.last_request;
      invalidate_at(first + 4);
      data_edge = epoch_end[epoch - 1];
      wait_done(32'h2000);

      // the stale response is dropped and the miss asked again after it
      stale = refill_after(key, 1, first);
      again = refill_after(key, 0, first);
      if (stale != data_edge + lag) fail($sformatf("bench: the refill response was taken at D + %0d, not D + %0d", stale - data_edge, lag));
      if (again < 0) fail($sformatf("command %0d: no second refill request after the invalidate at %0d made the first stale", c, data_edge));
      else if (again <= stale) fail($sformatf("command %0d: second refill request at %0d before the stale response was taken at %0d", c, again, stale));
      else dropped++;
      requests_of(c, found);
      foreach (found[i])
        if (found[i].epoch != epoch)
          fail($sformatf("command %0d: request at %0d uses the stale refill from before the invalidate at %0d", c, found[i].at, data_edge));
    end
    walker_lat_min = 2;
    walker_lat_max = 12;
    $display("P3 %s: invalidate with a refill outstanding, walker answering 1 to 8 cycles later: %0d of 8 stale responses dropped and the miss asked again, no stale translation used",
             verdict(errors_before), dropped);
  endtask

  task automatic test_counterexamples();
    // M1, M2, P1, P2, P3: the sequences that the protocol models found, against the RTL
    limit_cycles = cycle + 50000;
    lat_min = 12;
    lat_max = 40;
    counterexample_m1();
    counterexample_m2();
    counterexample_p1(0, 14);
    counterexample_p1(1, 15);
    counterexample_p2();
    counterexample_p3();
    check_idle();
    proxy_write_with_queue_full();
    check_idle();

    // Survivors of the clock-gated draw
    test_barrier();
    test_dispatch();
    test_scan_mode();
    link_window_report();
  endtask

  // BARRIER IN A HIGH QUEUE SLOT
  // The older command of the group stays in flight while fillers of another group and the other
  // direction take the low queue slots, so the barrier lands high up and heads its direction.
  task automatic barrier_behind(bit put, int depth);
    int older;
    int barrier;
    group_lat[2] = 300;
    group_lat[3] = 300;
    older = scoreboard::plain(put, 2, 128);
    send(older);
    for (int i = 0; i < depth; i++) send(scoreboard::plain(!put, 3, 16));
    barrier = scoreboard::plain(put, 2, 128, -1, -1, 0, 1);
    send(barrier);
    wait_sent();
    wait_done(32'h0C);
    group_lat[2] = -1;
    group_lat[3] = -1;
    if (commands[older].done < 0 || commands[barrier].start < 0)
      fail($sformatf("barrier %0d or the command %0d before it never moved data", barrier, older));
    else if (commands[barrier].start <= commands[older].done)
      fail($sformatf("%s barrier behind %0d fillers started at %0d, before the older command of its group completed at %0d",
                     put ? "put" : "get", depth, commands[barrier].start, commands[older].done));
  endtask

  task automatic test_barrier();
    int depths[$] = {15, 16, 19, 24, 31};
    limit_cycles = cycle + 60000;
    lat_min = 12;
    lat_max = 30;
    foreach (depths[k]) begin
      barrier_behind(0, depths[k]);
      barrier_behind(1, depths[k]);
    end
    check_idle();
  endtask

  // DISPATCH LATENCY
  // On a TLB hit a get and a put both reach the fabric six cycles after their queue read, so a lone
  // command of either direction on an idle block sees one latency from the command port to
  // fab_req_valid. A fresh put must keep it while the get context looks up the TLB.
  longint unsigned warm_get_page;
  longint unsigned warm_put_page;
  int slot_offset;

  function automatic longint first_request(int c);
    foreach (request_log[i]) if (request_log[i].command == c) return request_log[i].at;
    return -1;
  endfunction

  function automatic longint unsigned next_ea(longint unsigned page);
    slot_offset = (slot_offset + 64) % 4096;
    return page + longint'(slot_offset);
  endfunction

  task automatic lone(bit put, int group, output longint latency);
    int c = scoreboard::plain_at(put, group, 16, next_ea(put ? warm_put_page : warm_get_page));
    send(c);
    wait_sent();
    wait_done(32'(1) << group);
    latency = first_request(c) - commands[c].enq_hi;
  endtask

  task automatic test_dispatch();
    longint get_latency;
    longint put_latency;
    longint latency;
    limit_cycles = cycle + 60000;
    lat_min = 12;
    lat_max = 20;
    slot_offset = 0;

    // both pages in the TLB for both directions
    warm_get_page = scoreboard::page_base(1, 1);
    warm_put_page = scoreboard::page_base(2, 1);
    for (int d = 0; d < 2; d++) begin
      send(scoreboard::plain_at(d, 4, 16, next_ea(warm_get_page)));
      send(scoreboard::plain_at(d, 4, 16, next_ea(warm_put_page)));
    end
    wait_sent();
    wait_done(32'h10);

    // lone commands on an idle block
    lone(0, 5, get_latency);
    for (int i = 0; i < 3; i++) begin
      lone(1, 5, latency);
      if (i == 0) put_latency = latency;
      if (latency != get_latency)
        fail($sformatf("lone put on a TLB hit reached the fabric %0d cycles after it was taken, a lone get %0d", latency, get_latency));
      lone(0, 5, latency);
      if (latency != get_latency) fail($sformatf("lone get on a TLB hit took %0d cycles, before %0d", latency, get_latency));
    end
    $display("lone get %0d cycles, lone put %0d cycles from the command port to the fabric", get_latency, put_latency);

    // put taken 1 to 25 cycles after a list get
    // A list get looks up its first element's page after the element read, so the put context's
    // fresh lookup is swept across it. A lone put goes first each time, so the get's lookup is not
    // the port's last one. The put is queued at a falling edge, which leaves it two edges from
    // being taken.
    for (int gap = 1; gap <= 25; gap++) begin
      longint unsigned elements[$];
      int list;
      int put;
      lone(1, 6, latency);
      if (latency != get_latency)
        fail($sformatf("lone put on a TLB hit took %0d cycles, a lone get %0d", latency, get_latency));
      elements = {{17'd0, 15'd64, 32'(next_ea(warm_get_page))}};
      list = scoreboard::new_list(0, 7, scoreboard::alloc_ls(8), 8, scoreboard::alloc_ls(96), 64'h0001_2345, elements);
      put = scoreboard::plain_at(1, 8, 16, next_ea(warm_put_page));
      send(list);
      if (gap == 1) send(put);
      else begin
        while (commands[list].enq_hi < 0) @(negedge clk);
        repeat (gap - 2) @(negedge clk);
        send(put);
      end
      wait_sent();
      wait_done(32'h180);
      if (commands[put].enq_hi - commands[list].enq_hi != gap)
        fail($sformatf("bench: put taken %0d cycles after the list get, not %0d", commands[put].enq_hi - commands[list].enq_hi, gap));
      latency = first_request(put) - commands[put].enq_hi;
      if (latency != get_latency)
        fail($sformatf("put taken %0d cycles after a list get reached the fabric after %0d cycles, not %0d", gap, latency, get_latency));
    end
    check_idle();
  endtask

  // COMMAND WORD IN TEST MODE
  // Every macro returns its collar's bypass register, which takes the write data XOR-ed with the
  // address and enable inputs. The same command word written twice into an empty queue, once with
  // the list bit set and once clear, therefore reads back as a list in exactly one of the two runs,
  // and only that one fetches elements from the local store. The folded term must also leave the
  // length and list address multiples of 8, which holds for the first command after a reset.
  // The word is carried by a scoreboard command with no pieces, so that the command port driver
  // offers it. Bits 95:82 are clear, because a list word has no field there, and the driver fills
  // the unused bits afresh for each write.
  task automatic test_mode_command(logic [127:0] word, bit list, output int reads);
    int c;
    int reads_before;
    pulse_rst(8, 0);
    wait_link();

    // the list address read back is not the one written, so every line may be read
    for (int i = 0; i < LS_LINES; i++) ls_read_ok[i] = 1;
    c = scoreboard::new_command(word[0], int'(word[8:4]), word[2], word[3]);
    commands[c].list = list;
    commands[c].size = int'(word[30:16]);
    commands[c].lsa = int'(word[49:32]);
    commands[c].list_addr = int'(word[81:64]);
    commands[c].ea = list ? 64'(word[127:96]) : word[127:64];
    reads_before = ls_reads;
    send(c);
    wait_sent();
    repeat (200) @(posedge clk);
    reads = ls_reads - reads_before;
  endtask

  task automatic test_scan_mode();
    logic [127:0] word;
    int list_reads;
    int plain_reads;
    limit_cycles = cycle + 40000;
    tap_idle(2);
    tap_ir(IR_SCAN_MODE);

    // each word with the list bit set, then clear
    for (int k = 0; k < 4; k++) begin
      word = rand128();
      word[0] = k[0];
      word[30:16] = 15'(8 * range(1, 64));
      word[81:64] = 18'(8 * range(0, 32767));
      word[95:82] = '0;
      test_mode_command(word, 1, list_reads);
      test_mode_command(word, 0, plain_reads);
      $display("test mode, %s word %h: %0d local-store reads with the list bit set, %0d with it clear",
               k[0] ? "put" : "get", word, list_reads, plain_reads);
      if ((list_reads == 0) == (plain_reads == 0))
        fail($sformatf("test mode: the list bit of word %h changed nothing at the local-store port (%0d and %0d reads)",
                       word, list_reads, plain_reads));
    end

    // out of test mode through the TAP reset, then normal traffic
    tap_reset();
    pulse_rst(8);
    for (int i = 0; i < 4; i++) send(scoreboard::plain(i % 2, 9, 256));
    wait_sent();
    wait_done(32'h200);
    check_idle();
  endtask
