  // BARRIER DEEP IN THE QUEUE
  // The older command of the group stays in flight while fillers of another group and the other
  // direction hold the low queue slots, so the barrier lands in a high slot and is its direction's head.
  task automatic barrier_behind(bit put, int depth);
    int older;
    int barrier;
    group_lat[2] = 300;
    group_lat[3] = 300;
    older = scoreboard::plain(put, 2, 128);
    issue(older);
    for (int i = 0; i < depth; i++) issue(scoreboard::plain(!put, 3, 16));
    barrier = scoreboard::plain(put, 2, 128, -1, -1, 0, 1);
    issue(barrier);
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
  // Gets and puts on a TLB hit both reach the fabric six cycles after their queue read, so a lone
  // command of either direction on an idle block has one latency from the command port to
  // fab_req_valid. A fresh command must keep it while the other direction looks up the TLB.
  longint unsigned warm_get_page;
  longint unsigned warm_put_page;
  int slot_offset;

  function automatic longint unsigned next_ea(longint unsigned page);
    slot_offset = (slot_offset + 64) % 4096;
    return page + longint'(slot_offset);
  endfunction

  task automatic lone(bit put, int group, output longint latency);
    int c = scoreboard::plain_at(put, group, 16, next_ea(put ? warm_put_page : warm_get_page));
    issue(c);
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
      issue(scoreboard::plain_at(d, 4, 16, next_ea(warm_get_page)));
      issue(scoreboard::plain_at(d, 4, 16, next_ea(warm_put_page)));
    end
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

    // A list get looks up its first element's page after the element read, so the put context's
    // fresh lookup is swept across it. A put goes first each time, so the get's lookup is not the
    // port's last one.
    for (int offset = 0; offset <= 24; offset++) begin
      longint unsigned elements[$];
      int list;
      int put;
      lone(1, 6, latency);
      elements = {{17'd0, 15'd64, 32'(next_ea(warm_get_page))}};
      list = scoreboard::new_list(0, 7, scoreboard::alloc_ls(8), 8, scoreboard::alloc_ls(96), 64'h0001_2345, elements);
      put = scoreboard::plain_at(1, 8, 16, next_ea(warm_put_page));
      issue(list);
      repeat (offset) @(posedge clk);
      issue(put);
      wait_done(32'h180);
      latency = first_request(put) - commands[put].enq_hi;
      if (latency != get_latency)
        fail($sformatf("put taken %0d cycles after a list get reached the fabric after %0d cycles, not %0d",
                       commands[put].enq_hi - commands[list].enq_hi, latency, get_latency));
    end
    check_idle();
  endtask

  // TAP
  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_ir(logic [3:0] ir);
    bit out;
    logic [3:0] captured;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, ir[i], out);
      captured[i] = out;
    end
    if (captured !== 4'b0001) fail($sformatf("TAP instruction register captured %b, expected 0001", captured));
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    @(negedge tck);
  endtask

  // TEST MODE
  // Every macro returns its collar's bypass register, which takes the write data XOR-ed with the
  // address and enable inputs. The same command word written twice into an empty queue, once with
  // the list bit set and once clear, therefore reads back as a list in exactly one of the two runs,
  // and only that one fetches elements from the local store. The folded term must also leave the
  // length and list address multiples of 8, which holds for the first command after a reset.
  int ls_reads_seen;

  always @(posedge clk) if (ls_rd_req_valid && ls_rd_req_ready) ls_reads_seen++;

  // rst_n acts directly in test mode
  task automatic direct_reset();
    @(negedge clk);
    rst_n = 0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    wait_link();
  endtask

  // The models' local-store read check is opened for every line, because the list address read
  // back is not the one written.
  task automatic test_mode_command(logic [127:0] word, bit list, output int reads);
    direct_reset();
    for (int i = 0; i < LS_LINES; i++) ls_read_ok[i] = 1;
    word[1] = list;
    ls_reads_seen = 0;
    @(negedge clk);
    cmd_valid = 1;
    cmd_data = word;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 0;
    repeat (200) @(posedge clk);
    reads = ls_reads_seen;
  endtask

  task automatic test_scan_mode();
    logic [127:0] word;
    int list_reads;
    int plain_reads;
    limit_cycles = cycle + 40000;
    tap_ir(IR_SCAN_MODE);

    for (int k = 0; k < 4; k++) begin
      word = rand128();
      word[0] = k[0];
      word[30:16] = 15'(8 * range(1, 64));
      word[81:64] = 18'(8 * range(0, 32767));
      test_mode_command(word, 1, list_reads);
      test_mode_command(word, 0, plain_reads);
      $display("test mode, %s word %h: %0d local-store reads with the list bit set, %0d with it clear",
               k[0] ? "put" : "get", word, list_reads, plain_reads);
      if ((list_reads == 0) == (plain_reads == 0))
        fail($sformatf("test mode: the list bit of word %h changed nothing at the local-store port (%0d and %0d reads)",
                       word, list_reads, plain_reads));
    end

    // out of test mode through the TAP reset, then normal traffic
    @(negedge tck);
    trst_n = 0;
    repeat (3) @(negedge tck);
    trst_n = 1;
    tms = 0;
    pulse_rst();
    for (int i = 0; i < 4; i++) issue(scoreboard::plain(i % 2, 9, 256));
    wait_done(32'h200);
    check_idle();
  endtask
