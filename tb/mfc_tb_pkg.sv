package mfc_tb_pkg;

  // SIZES
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_PIECES = 16384;
  localparam int LS_LINES = 16384;
  localparam int RING = 16384;
  localparam int FULL_REQ_CREDITS = 8;
  localparam int FULL_WD_CREDITS = 16;
  localparam int MARGIN = 4;                       // edges between a port event and its register view

  // RECORDS
  typedef struct {
    bit put;
    bit list;
    bit fence;
    bit barrier;
    int group;
    longint unsigned ea;                           // plain EA, or upper 32 bits of a list's EAs
    int size;                                      // plain size, or list length
    int lsa;
    int list_addr;
    bit proxy;
    bit alive;
    bit retired;
    bit expect_error;
    bit will_start;                                // a transfer will be seen at the pins
    longint enq_lo;
    longint enq_hi;
    longint start;
    longint done;
    int first_piece;
    int pieces;
    int cur_piece;
    int open_xfers;
    int remaining;                                 // bytes still to land or be acknowledged
    longint last_event;
    int region_lsa;                                // local-store bytes held until retirement
    int region_bytes;
  } command_t;

  typedef struct {
    int command;
    bit put;
    longint unsigned ea;
    int size;
    int lsa;
    longint unsigned next_ea;
    longint unsigned stop_ea;                      // no transfer may start at or beyond
  } piece_t;

  typedef struct {
    longint unsigned vsid;
    int page;
    int epoch;
  } mapping_t;

  typedef struct {
    bit busy;
    int piece;
    int command;
    bit put;
    longint unsigned ea;
    longint unsigned ra;
    int len;
    int first_beat;
    int last_beat;
    longint req_edge;
    longint ack_due;
    int epoch;
    int beats_out;                                 // get beats sent, put beats received
    int beats_done;                                // get beats landed or dropped
    bit error;
  } xfer_t;

  typedef struct {
    int command;
    longint unsigned ea;
    longint at;
    int epoch;                                     // epoch of the translation used
  } request_t;

  typedef struct {
    longint unsigned key;
    longint at;
    bit response;                                  // 0 request taken, 1 response taken
  } refill_t;

  // RUN STATE
  longint cycle;
  int errors;
  int outstanding;
  bit checks_on;
  int unsigned rng;

  command_t commands[MAX_COMMANDS];
  int command_count;
  int command_base;                                // first command of the current reset epoch
  piece_t pieces[MAX_PIECES];
  int piece_count;
  bit group_error[32];

  // LOCAL STORE REFERENCE
  logic [127:0] ls_mem[LS_LINES];
  int ls_owner[LS_LINES];
  bit ls_read_ok[LS_LINES];
  bit ls_reserved[LS_LINES];
  logic [127:0] ls_expect[LS_LINES];
  bit ls_expect_valid[LS_LINES];
  bit ls_written[LS_LINES];
  int ls_slot[LS_LINES];
  longint ls_due[LS_LINES];
  int ls_alloc_next;
  int ls_reserved_lines;
  int ea_owner[longint unsigned][$];                // EA line to the pieces that move it

  // TRANSLATION REFERENCE
  longint unsigned slb_esid[8];
  longint unsigned slb_vsid[8];
  bit slb_valid[8];
  longint unsigned vsid_esid[longint unsigned];
  int epoch;
  longint epoch_end[int];
  mapping_t rpn_map[longint unsigned];
  bit [1:0] page_perm[longint unsigned];
  bit page_fault[longint unsigned];
  longint unsigned seg_next[16];

  // FABRIC REFERENCE
  logic [127:0] fab_mem[longint unsigned];
  xfer_t xfers[2][64];
  int open_by_epoch[int];

  // KNOBS
  int lat_mode;                                    // 0 random, 1 exactly 8*N
  int lat_min;
  int lat_max;
  int group_lat[32];
  int beat_order;                                  // 0 random, 1 even first, 2 ascending
  int rsp_err_pct;
  int ack_err_pct;
  int dup_pct;
  int credit_delay;
  int credit_spread;                               // request credits return up to this many cycles late
  int req_pool;                                    // request credits granted at each link-up
  int ls_wr_ready_pct;
  int ls_rd_ready_pct;
  bit latency_check;
  int walker_lat_min;
  int walker_lat_max;
  int walker_ready_pct;
  int walker_stale_pct;
  bit walker_keep;
  bit credit_keep;                                 // the ring stop returns owed credits while the link is low

  // COUNTERS
  bit count_beats;
  longint get_beat_edge[$];
  longint put_beat_edge[$];
  int refill_requests;
  int ls_reads;
  int fab_requests;
  int fab_beats;

  // LOGS
  request_t request_log[$];
  refill_t refill_log[$];

  // RANDOM NUMBERS
  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(rand32() % 100) < pct;
  endfunction

  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic void fail(string msg);
    errors++;
    $error("cycle %0d: %s", cycle, msg);
  endfunction

  // ADDRESS FUNCTIONS
  function automatic int ls_line(int byte_addr);
    return (byte_addr >> 4) & (LS_LINES - 1);
  endfunction

  function automatic longint unsigned page_key(longint unsigned vsid, int page);
    return (vsid << 16) | longint'(page & 16'hFFFF);
  endfunction

  class scoreboard;

    // START OF RUN
    static function void init_state(int unsigned seed);
      rng = seed | 1;
      errors = 0;
      outstanding = 0;
      checks_on = 0;
      command_count = 0;
      command_base = 0;
      piece_count = 0;
      ls_alloc_next = 0;
      ls_reserved_lines = 0;
      epoch = 1;
      for (int i = 0; i < LS_LINES; i++) begin
        ls_mem[i] = rand128();
        ls_owner[i] = -1;
        ls_read_ok[i] = 0;
        ls_reserved[i] = 0;
        ls_expect[i] = '0;
        ls_expect_valid[i] = 0;
        ls_written[i] = 0;
        ls_slot[i] = -1;
        ls_due[i] = -1;
      end
      for (int g = 0; g < 32; g++) begin
        group_error[g] = 0;
        group_lat[g] = -1;
      end
      for (int i = 0; i < 8; i++) begin
        slb_esid[i] = 0;
        slb_vsid[i] = 0;
        slb_valid[i] = 0;
      end
      for (int i = 0; i < 16; i++) seg_next[i] = 64'h1000 * longint'(range(1, 64));
      for (int d = 0; d < 2; d++)
        for (int s = 0; s < 64; s++) xfers[d][s] = '{default: 0};
      lat_mode = 0;
      lat_min = 12;
      lat_max = 40;
      beat_order = 0;
      rsp_err_pct = 0;
      ack_err_pct = 0;
      dup_pct = 0;
      credit_delay = 2;
      credit_spread = 0;
      req_pool = FULL_REQ_CREDITS;
      ls_wr_ready_pct = 100;
      ls_rd_ready_pct = 100;
      latency_check = 0;
      walker_lat_min = 2;
      walker_lat_max = 12;
      walker_ready_pct = 100;
      walker_stale_pct = 0;
      walker_keep = 0;
      credit_keep = 0;
      count_beats = 0;
      refill_requests = 0;
      ls_reads = 0;
      fab_requests = 0;
      fab_beats = 0;
    endfunction


    static function bit slb_lookup(longint unsigned ea, output longint unsigned vsid);
      vsid = 0;
      for (int i = 0; i < 8; i++)
        if (slb_valid[i] && slb_esid[i] == (ea >> 28)) begin
          vsid = slb_vsid[i];
          return 1;
        end
      return 0;
    endfunction

    static function void slb_winners();
      vsid_esid.delete();
      for (int i = 7; i >= 0; i--)
        if (slb_valid[i]) begin
          longint unsigned v;
          void'(slb_lookup(slb_esid[i] << 28, v));
          if (v == slb_vsid[i]) vsid_esid[v] = slb_esid[i];
        end
    endfunction

    static function longint unsigned rpn_of(longint unsigned vsid, int page, int ep);
      return mix64(page_key(vsid, page) ^ (longint'(ep) << 58)) & 52'hF_FFFF_FFFF_FFFF;
    endfunction

    // 0 usable, 1 SLB miss, 2 refill fault, 3 permission
    static function int page_status(longint unsigned ea, bit put);
      longint unsigned vsid;
      longint unsigned key;
      if (!slb_lookup(ea, vsid)) return 1;
      key = page_key(vsid, int'((ea >> 12) & 16'hFFFF));
      if (page_fault.exists(key) && page_fault[key]) return 2;
      if (page_perm.exists(key) && !page_perm[key][put]) return 3;
      return 0;
    endfunction

    static function void set_page(longint unsigned ea, bit [1:0] perm, bit fault);
      longint unsigned vsid;
      longint unsigned key;
      if (!slb_lookup(ea, vsid)) begin
        fail("bench: page override in an unmapped segment");
        return;
      end
      key = page_key(vsid, int'((ea >> 12) & 16'hFFFF));
      page_perm[key] = perm;
      page_fault[key] = fault;
    endfunction

    static function void new_epoch(longint at);
      epoch_end[epoch] = at;
      epoch++;
    endfunction

    static function bit plain_legal(int size, int lsa, longint unsigned ea);
      if (size == 1 || size == 2 || size == 4 || size == 8)
        return (lsa % size == 0) && (ea % longint'(size) == 0) && ((lsa & 15) == int'(ea & 15));
      if (size >= 16 && size <= 16384 && size % 16 == 0)
        return (lsa & 15) == 0 && (ea & 15) == 0;
      return 0;
    endfunction

    // ALLOCATION
    static function longint unsigned segment_ea(int seg);
      return slb_esid[seg] << 28;
    endfunction

    static function longint unsigned alloc_ea(longint unsigned esid, int bytes, int offset);
      longint unsigned base;
      int s = int'(esid & 15);
      base = ((seg_next[s] + 255) & ~64'd255) + longint'(offset);
      seg_next[s] = base + longint'(bytes) + 64'd256 * longint'(range(0, 3));
      if (seg_next[s] > 64'h0FF0_0000) seg_next[s] = 64'h1000;
      return (esid << 28) | base;
    endfunction

    static function bit ls_free_run(int first, int lines);
      for (int i = 0; i < lines; i++)
        if (ls_reserved[(first + i) & (LS_LINES - 1)]) return 0;
      return 1;
    endfunction

    // returns the first byte of a free run of whole lines, reserved
    static function int alloc_ls(int bytes);
      int lines = (bytes + 15) / 16 + 1;
      for (int tries = 0; tries < LS_LINES; tries += 8) begin
        int first = (ls_alloc_next + tries) & (LS_LINES - 1);
        if (ls_free_run(first, lines)) begin
          for (int i = 0; i < lines; i++) ls_reserved[(first + i) & (LS_LINES - 1)] = 1;
          ls_reserved_lines += lines;
          ls_alloc_next = (first + lines + 8) & (LS_LINES - 1);
          return first * 16;
        end
      end
      fail("bench: local store full");
      return 0;
    endfunction

    static function void release_ls(int first_byte, int bytes);
      int lines = (bytes + 15) / 16 + 1;
      for (int i = 0; i < lines; i++) begin
        int l = ls_line(first_byte + 16 * i);
        if (ls_reserved[l]) ls_reserved_lines--;
        ls_reserved[l] = 0;
        ls_read_ok[l] = 0;
        ls_owner[l] = -1;
        ls_expect_valid[l] = 0;
        ls_slot[l] = -1;
        ls_due[l] = -1;
      end
    endfunction

    // PIECES
    static function bit [15:0] piece_mask(int p, longint unsigned ea_line);
      bit [15:0] m = '0;
      for (int b = 0; b < 16; b++) begin
        longint unsigned a = (ea_line << 4) + longint'(b);
        if (a >= pieces[p].ea && a < pieces[p].ea + longint'(pieces[p].size)) m[b] = 1;
      end
      return m;
    endfunction

    static function int piece_ls_line(int p, longint unsigned ea_line);
      return ls_line(pieces[p].lsa + int'((ea_line << 4) - (pieces[p].ea & ~64'd15)));
    endfunction

    // first EA of the piece that no transfer may reach, and the reason
    static function longint unsigned piece_stop(longint unsigned ea, int size, bit put, output bit bad);
      longint unsigned a = ea;
      bad = 0;
      while (a < ea + longint'(size)) begin
        if (page_status(a, put) != 0) begin
          bad = 1;
          return a;
        end
        a = (a & ~64'hFFF) + 64'h1000;
      end
      return ea + longint'(size);
    endfunction

    static function int add_piece(int c, longint unsigned ea, int size, int lsa, longint unsigned stop);
      int p = piece_count++;
      pieces[p].command = c;
      pieces[p].put = commands[c].put;
      pieces[p].ea = ea;
      pieces[p].size = size;
      pieces[p].lsa = lsa;
      pieces[p].next_ea = ea;
      pieces[p].stop_ea = stop;
      for (longint unsigned l = ea >> 4; (l << 4) < ea + longint'(size); l++) begin
        int ll = piece_ls_line(p, l);
        if (commands[c].put) ls_read_ok[ll] = 1;
        if ((l << 4) + 16 > ea && (l << 4) < stop) begin
          ea_owner[l].push_back(p);
          if (!commands[c].put) begin
            ls_owner[ll] = p;
            ls_written[ll] = 0;
            ls_expect_valid[ll] = 0;
          end
        end
      end
      if (stop > ea) begin
        commands[c].remaining += int'(stop - ea);
        commands[c].will_start = 1;
      end
      commands[c].pieces++;
      return p;
    endfunction

    static function void fill_put_data(int lsa, int size);
      for (int i = 0; i < (size + 15) / 16 + 1; i++) ls_mem[ls_line(lsa + 16 * i)] = rand128();
    endfunction

    static function int new_command(bit put, int group, bit fence, bit barrier);
      int c = command_count++;
      commands[c] = '{default: 0};
      commands[c].put = put;
      commands[c].group = group;
      commands[c].fence = fence;
      commands[c].barrier = barrier;
      commands[c].alive = 1;
      commands[c].enq_lo = -1;
      commands[c].enq_hi = -1;
      commands[c].start = -1;
      commands[c].done = -1;
      commands[c].first_piece = piece_count;
      commands[c].cur_piece = piece_count;
      return c;
    endfunction

    static function int new_plain(bit put, int group, int size, int lsa, longint unsigned ea,
                                     bit fence = 0, bit barrier = 0, bit fill = 1);
      int c = new_command(put, group, fence, barrier);
      bit bad;
      longint unsigned stop;
      commands[c].ea = ea;
      commands[c].size = size;
      commands[c].lsa = lsa;
      commands[c].region_lsa = lsa & ~15;
      commands[c].region_bytes = size + 16;
      if (put) begin
        if (fill) fill_put_data(lsa, size);
        for (int i = 0; i < (size + 15) / 16 + 1; i++) ls_read_ok[ls_line(lsa + 16 * i)] = 1;
      end
      if (!plain_legal(size, lsa, ea) || page_status(ea, put) == 1) begin
        commands[c].expect_error = 1;
        return c;
      end
      stop = piece_stop(ea, size, put, bad);
      commands[c].expect_error = bad;
      void'(add_piece(c, ea, size, lsa, stop));
      return c;
    endfunction

    // elements: bits 31:0 EA, 46:32 size
    static function int new_list(bit put, int group, int list_addr, int length, int lsa,
                                    longint unsigned ea_hi, longint unsigned elements[$],
                                    bit fence = 0, bit barrier = 0);
      int c = new_command(put, group, fence, barrier);
      int r = lsa;
      commands[c].list = 1;
      commands[c].ea = ea_hi;
      commands[c].size = length;
      commands[c].lsa = lsa;
      commands[c].list_addr = list_addr;
      commands[c].region_lsa = lsa;
      commands[c].region_bytes = 0;
      for (int k = 0; k < elements.size(); k++)
        commands[c].region_bytes += ((int'((elements[k] >> 32) & 15'h7FFF) + 15) & ~15) + 16;
      for (int k = 0; k < elements.size(); k++) begin
        int a = (list_addr + 8 * k) & 18'h3FFFF;
        ls_mem[ls_line(a)][64 * ((a >> 3) & 1) +: 64] = elements[k];
        ls_read_ok[ls_line(a)] = 1;
      end
      if (length % 8 != 0 || length < 8 || length > 16384 || list_addr % 8 != 0) begin
        commands[c].expect_error = 1;
        return c;
      end
      for (int k = 0; k < length / 8; k++) begin
        longint unsigned ea = (ea_hi << 32) | (elements[k] & 64'hFFFF_FFFF);
        int size = int'((elements[k] >> 32) & 15'h7FFF);
        int lsak = (r & 18'h3FFF0) | int'(ea & 15);
        bit bad;
        longint unsigned stop;
        if (put) fill_put_data(lsak, size);
        if (!plain_legal(size, lsak, ea) || page_status(ea, put) == 1) begin
          commands[c].expect_error = 1;
          break;
        end
        stop = piece_stop(ea, size, put, bad);
        void'(add_piece(c, ea, size, lsak, stop));
        if (bad) begin
          commands[c].expect_error = 1;
          break;
        end
        r = ((lsak + size + 15) & ~15) & 18'h3FFFF;
      end
      return c;
    endfunction

    static function logic [127:0] encode(int c);
      logic [127:0] w = '0;
      w[0] = commands[c].put;
      w[1] = commands[c].list;
      w[2] = commands[c].fence;
      w[3] = commands[c].barrier;
      w[8:4] = 5'(commands[c].group);
      w[15:9] = 7'(rand32());
      w[30:16] = 15'(commands[c].size);
      w[31] = rand32() & 1;
      w[49:32] = 18'(commands[c].lsa);
      w[63:50] = 14'(rand32());
      if (commands[c].list) begin
        w[81:64] = 18'(commands[c].list_addr);
        w[127:96] = 32'(commands[c].ea);
      end else begin
        w[127:64] = commands[c].ea;
      end
      return w;
    endfunction

    // ORDERING
    static function bit earlier(int e, int c);
      return commands[e].enq_hi >= 0 && commands[c].enq_lo >= 0 && commands[e].enq_hi < commands[c].enq_lo;
    endfunction

    static function void on_start(int c, longint t);
      commands[c].start = t;
      for (int e = command_base; e < c; e++) begin
        if (!commands[e].alive || !earlier(e, c)) continue;
        if (commands[e].group == commands[c].group && !commands[e].expect_error &&
            (commands[c].fence || commands[c].barrier || commands[e].barrier) &&
            !(commands[e].done >= 0 && commands[e].done < t))
          fail($sformatf("command %0d (group %0d%s%s) started at %0d before earlier command %0d%s completed (done %0d)",
                         c, commands[c].group, commands[c].fence ? " fence" : "", commands[c].barrier ? " barrier" : "",
                         t, e, commands[e].barrier ? " (barrier)" : "", commands[e].done));
        if (commands[e].put == commands[c].put && commands[e].will_start &&
            !(commands[e].start >= 0 && commands[e].start <= t))
          fail($sformatf("%s command %0d started at %0d ahead of earlier command %0d", commands[c].put ? "put" : "get", c, t, e));
      end
    endfunction

    static function void progress(int c, int bytes, longint t);
      commands[c].remaining -= bytes;
      commands[c].last_event = t;
      if (commands[c].remaining < 0) fail($sformatf("command %0d moved more bytes than it holds", c));
      if (commands[c].remaining == 0 && !commands[c].expect_error && commands[c].done < 0) commands[c].done = t;
    endfunction

    static function void close_xfer(int dir, int slot, longint t);
      int c = xfers[dir][slot].command;
      xfers[dir][slot].busy = 0;
      commands[c].open_xfers--;
      commands[c].last_event = t;
      open_by_epoch[xfers[dir][slot].epoch]--;
    endfunction

    // the piece of a live command that moves this EA next in the given direction
    static function int find_piece(longint unsigned ea, bit put);
      int any = -1;
      int owners[$];
      if (!ea_owner.exists(ea >> 4)) return -1;
      owners = ea_owner[ea >> 4];
      foreach (owners[i]) begin
        int p = owners[i];
        if (pieces[p].put != put || !commands[pieces[p].command].alive) continue;
        if (pieces[p].next_ea == ea) return p;
        if (any < 0) any = p;
      end
      return any;
    endfunction

    // LOCAL STORE WRITE CHECK
    static function void ls_write(int l, logic [127:0] data, logic [15:0] mask, longint t);
      int p = ls_owner[l];
      int c;
      longint unsigned ea_line;
      bit [15:0] want;
      int slot;
      if (p < 0) begin
        fail($sformatf("local-store write to line %0d (mask %h) that no get in flight owns", l, mask));
        return;
      end
      c = pieces[p].command;
      if (!commands[c].alive) begin
        fail($sformatf("local-store write to line %0d from command %0d of before the reset", l, c));
        return;
      end
      if (!ls_expect_valid[l]) begin
        fail($sformatf("local-store write to line %0d for which no good beat was returned", l));
        return;
      end
      if (ls_written[l]) begin
        fail($sformatf("local-store line %0d written twice", l));
        return;
      end
      ea_line = ((pieces[p].ea & ~64'd15) >> 4) + longint'((l - ls_line(pieces[p].lsa)) & (LS_LINES - 1));
      want = piece_mask(p, ea_line);
      if (mask != want) fail($sformatf("local-store write to line %0d: mask %h, expected %h", l, mask, want));
      for (int b = 0; b < 16; b++)
        if (want[b] && data[8 * b +: 8] !== ls_expect[l][8 * b +: 8]) begin
          fail($sformatf("local-store write to line %0d: data %h, expected %h (mask %h)", l, data, ls_expect[l], want));
          break;
        end
      if (latency_check && ls_due[l] >= 0 && t > ls_due[l])
        fail($sformatf("get beat for line %0d reached the local store at %0d, due by %0d", l, t, ls_due[l]));
      ls_written[l] = 1;
      ls_due[l] = -1;
      progress(c, $countones(want), t);
      slot = ls_slot[l];
      if (slot >= 0 && xfers[0][slot].busy && xfers[0][slot].command == c) begin
        xfers[0][slot].beats_done++;
        if (xfers[0][slot].beats_done == xfers[0][slot].last_beat - xfers[0][slot].first_beat + 1) close_xfer(0, slot, t);
      end
    endfunction

    // FUNCTIONAL RESET SEEN
    static function void kill_all(longint t);
      for (int c = command_base; c < command_count; c++) begin
        if (!commands[c].alive) continue;
        commands[c].alive = 0;
      end
      for (int i = 0; i < LS_LINES; i++) begin
        ls_reserved[i] = 0;
        ls_owner[i] = -1;
        ls_read_ok[i] = 0;
        ls_expect_valid[i] = 0;
        ls_slot[i] = -1;
        ls_due[i] = -1;
      end
      ls_reserved_lines = 0;
      ea_owner.delete();
      open_by_epoch.delete();
      for (int d = 0; d < 2; d++)
        for (int s = 0; s < 64; s++) xfers[d][s].busy = 0;
      for (int g = 0; g < 32; g++) group_error[g] = 0;
      for (int i = 0; i < 8; i++) slb_valid[i] = 0;
      command_base = command_count;
      new_epoch(t);
    endfunction

    // GROUP STATUS CHECKS
    static function void check_complete(logic [31:0] value, longint a);
      for (int c = command_base; c < command_count; c++) begin
        int g = commands[c].group;
        if (!commands[c].alive || commands[c].retired || !value[g]) continue;
        if (commands[c].enq_hi < 0 || commands[c].enq_hi > a - MARGIN) continue;
        if (commands[c].open_xfers != 0)
          fail($sformatf("TAG_COMPLETE shows group %0d complete while command %0d has %0d transfers open",
                         g, c, commands[c].open_xfers));
        else if (!commands[c].expect_error && commands[c].remaining != 0)
          fail($sformatf("TAG_COMPLETE shows group %0d complete while command %0d has %0d bytes still to move",
                         g, c, commands[c].remaining));
      end
    endfunction

    static function void check_count(int g, int value, longint a);
      int lo = 0;
      int hi = 0;
      for (int c = command_base; c < command_count; c++) begin
        if (!commands[c].alive || commands[c].retired || commands[c].group != g) continue;
        if (commands[c].enq_hi >= 0 && commands[c].enq_hi <= a - MARGIN &&
            (commands[c].open_xfers > 0 || (!commands[c].expect_error && commands[c].remaining > 0)))
          lo++;
        if (commands[c].enq_lo >= 0 && commands[c].enq_lo <= a + 1 &&
            !(commands[c].done >= 0 && commands[c].done <= a - MARGIN))
          hi++;
      end
      if (value < lo || value > hi)
        fail($sformatf("TAG_COUNT[%0d] reads %0d, expected %0d to %0d", g, value, lo, hi));
    endfunction

    // RETIREMENT
    static function void retire(int c);
      commands[c].retired = 1;
      if (commands[c].expect_error) group_error[commands[c].group] = 1;
      for (int p = commands[c].first_piece; p < commands[c].first_piece + commands[c].pieces; p++)
        for (longint unsigned l = pieces[p].ea >> 4; (l << 4) < pieces[p].ea + longint'(pieces[p].size); l++)
          if (ea_owner.exists(l)) begin
            int owners[$] = ea_owner[l];
            int keep[$];
            foreach (owners[i]) if (owners[i] != p) keep.push_back(owners[i]);
            if (keep.size() == 0) ea_owner.delete(l);
            else ea_owner[l] = keep;
          end
      release_ls(commands[c].region_lsa, commands[c].region_bytes);
      if (commands[c].list) release_ls(commands[c].list_addr, commands[c].size);
    endfunction

    static function int transfers_of(int c);
      int n = 0;
      for (int p = commands[c].first_piece; p < commands[c].first_piece + commands[c].pieces; p++)
        if (pieces[p].stop_ea > pieces[p].ea) n += int'(((pieces[p].stop_ea - 1) >> 7) - (pieces[p].ea >> 7)) + 1;
      return n;
    endfunction

    static function int incomplete_in(int g);
      int n = 0;
      for (int c = command_base; c < command_count; c++)
        if (commands[c].alive && !commands[c].retired && commands[c].group == g) n++;
      return n;
    endfunction


    // COMMAND BUILDERS

    static function int plain(bit put, int group, int size, int seg = -1, int offset = -1,
                                 bit fence = 0, bit barrier = 0);
      longint unsigned ea;
      int lsa;
      int align = size < 16 ? size : 16;
      if (seg < 0) seg = range(0, 6);
      if (offset < 0) offset = align * range(0, 255 / align);
      ea = alloc_ea(slb_esid[seg], size + 256, offset);
      lsa = alloc_ls(size + 16) + int'(ea & 15);
      return new_plain(put, group, size, lsa, ea, fence, barrier);
    endfunction

    static function int random_size();
      case (range(0, 9))
        0: return 1 << range(0, 3);
        1, 2: return 16 * range(1, 8);
        3, 4, 5: return 16 * range(1, 64);
        6, 7: return 128 * range(1, 32);
        8: return 4096 + 16 * range(0, 300);
        default: return 16 * range(1, 1024);
      endcase
    endfunction

    static function int make_list(bit put, int group, int sizes[$], bit fence = 0, bit barrier = 0,
                                     int bad_at = -1, int bad_kind = 0);
      longint unsigned elements[$];
      int region = 0;
      int list_addr;
      int lsa;
      foreach (sizes[k]) begin
        int align = sizes[k] < 16 ? sizes[k] : 16;
        int seg = range(0, 5);
        longint unsigned ea;
        if (k == bad_at && bad_kind == 1) seg = 12;
        ea = alloc_ea(seg == 12 ? {32'h0001_2345, 4'hC} : slb_esid[seg], sizes[k] + 256, align * range(0, 255 / align));
        // a faulting element gets a page of its own, since the TLB may still hold a page used before
        if (k == bad_at && bad_kind == 2) begin
          ea = page_base(seg, 1) + longint'(align * range(0, 255 / align));
          set_page(ea, 2'b11, 1);
        end
        elements.push_back({17'(rand32()), 15'(sizes[k]), 32'(ea)});
        region += ((sizes[k] + 15) & ~15) + 16;
      end
      list_addr = alloc_ls(8 * sizes.size()) + 8 * range(0, 1);
      lsa = alloc_ls(region) + range(0, 15);
      return new_list(put, group, list_addr, 8 * sizes.size(), lsa, 64'h0001_2345, elements, fence, barrier);
    endfunction

    static function bit group_settled(logic [31:0] mask, longint a);
      for (int c = command_base; c < command_count; c++)
        if (commands[c].alive && !commands[c].retired && mask[commands[c].group] &&
            (commands[c].enq_hi < 0 || commands[c].enq_hi > a - MARGIN))
          return 0;
      return 1;
    endfunction

    static function real beat_pct(longint edges[$]);
      int n = edges.size();
      int first = n / 8;
      int last = 7 * n / 8;
      if (n < 16 || edges[last] == edges[first]) return 0.0;
      return 100.0 * real'(last - first) / real'(edges[last] - edges[first]);
    endfunction

    static function longint unsigned page_base(int seg, int pages);
      return (alloc_ea(slb_esid[seg], 4096 * (pages + 1), 0) + 64'hFFF) & ~64'hFFF;
    endfunction

    static function int plain_at(bit put, int group, int size, longint unsigned ea, bit fence = 0, bit barrier = 0);
      return new_plain(put, group, size, alloc_ls(size + 16) + int'(ea & 15), ea, fence, barrier);
    endfunction

    static function logic [31:0] busy_groups();
      logic [31:0] m = '0;
      for (int c = command_base; c < command_count; c++)
        if (commands[c].alive && !commands[c].retired) m[commands[c].group] = 1;
      return m;
    endfunction

    static function int random_command(int group, int max_size = 16384);
      int size = random_size();
      if (size > max_size) size = max_size;
      return plain(chance(50), group, size);
    endfunction

    static function int random_list(int group);
      int sizes[$];
      repeat (range(1, 12)) begin
        int s = random_size();
        sizes.push_back(s > 2048 ? 128 : s);
      end
      return make_list(chance(50), group, sizes);
    endfunction

  endclass

endpackage
