`timescale 1ns/1ps

module mfc_gate_reset_tb;

  `include "mfc_gate_bench.svh"
  `include "mfc_gate_tap.svh"

  localparam realtime CLK_PERIOD = 1.072;
  localparam int RST_CYCLES = 8;             // minimum lengths
  localparam int BUS_RESET_CYCLES = 1;
  localparam int TAP_RESET_TCK_CYCLES = 2;
  localparam int CHECK_CYCLES = 1024;        // clk cycles checked after the last release
  localparam int REPORTED_UNKNOWNS = 3;
  localparam int REPORTED_FAILURES = 3;
  localparam int LINK_DELAY = 8;             // end of the functional reset to the links' rise
  localparam int RESET_EXIT_CYCLES = 4;      // rise of rst_n to the end of the functional reset
  localparam int RESET_ENTRY_CYCLES = 4;     // fall of rst_n to the functional reset
  localparam int PROGRESS_SKIP = 16;         // clk cycles left out at the start of a progress window
  localparam int RESET_OFFSET = 400;         // clk cycles from the start of a TAP scan to the reset
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h4D46_4301;
  localparam logic [31:0] SLB_VSID_LOW_7 = 32'h178;
  localparam int LINK_LIMIT = 64;            // clk cycles from the end of a case to its close
  localparam longint BIST_LIMIT = 50000;     // clk cycles from the run bit's update to done
  localparam int UPDATE_STEPS = 5;           // tck steps of a one-bit data scan up to its update
  localparam int HOLD_CYCLES = 100;          // run bit set to its clearing in a hold with rst_n
  localparam int RUN_RESET_CYCLES = 1000;    // run bit set to rst_n in a full run

  // CONTROL OUTPUTS
  // Bit i of controls is CONTROL_NAMES[i]. Each is checked from the release of the reset
  // that owns it: rst_n for the core's handshakes and links, ahb_hresetn for the bus
  // response, trst_n for tdo. tdo has no enable and drives 0 outside the shift states.
  localparam int CONTROLS = 12;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "cmd_ready", "ls_rd_req_valid", "ls_wr_valid", "fab_link_up", "fab_req_valid",
    "fab_wd_valid", "rfl_link_up", "rfl_req_valid", "rfl_rsp_ready", "ahb_hreadyout",
    "ahb_hresp", "tdo"};
  localparam int FUNCTIONAL = 0, BUS = 1, TAP = 2;
  localparam int CONTROL_RESET [CONTROLS] = '{
    FUNCTIONAL, FUNCTIONAL, FUNCTIONAL, FUNCTIONAL, FUNCTIONAL, FUNCTIONAL, FUNCTIONAL,
    FUNCTIONAL, FUNCTIONAL, BUS, BUS, TAP};
  localparam string RESET_NAMES [3] = '{"rst_n", "ahb_hresetn", "trst_n"};

  wire [CONTROLS-1:0] controls = {tdo, ahb_hresp, ahb_hreadyout, rfl_rsp_ready, rfl_req_valid,
                                  rfl_link_up, fab_wd_valid, fab_req_valid, fab_link_up,
                                  ls_wr_valid, ls_rd_req_valid, cmd_ready};

  `include "mfc_gate_traffic.svh"

  // CHECKS OF THE RESETS ALONE
  typedef enum int {
    TRAFFIC_BEFORE,
    TAP_RESET_IDCODE,
    TAP_RESET_OUTPUTS,
    TAP_RESET_PROGRESS,
    TAP_RESET_BUS,
    BUS_RESET_OUTPUTS,
    BUS_RESET_FIRST_ACCESS,
    BUS_RESET_FUNCTIONAL,
    BUS_RESET_PROGRESS,
    BUS_RESET_TAP,
    FUNCTIONAL_RESET_PORTS,
    FUNCTIONAL_RESET_BUS_ERROR,
    FUNCTIONAL_RESET_FIRST_COMMAND,
    FUNCTIONAL_RESET_FIRST_ACCESS,
    FUNCTIONAL_RESET_LINK_LOW,
    FUNCTIONAL_RESET_LINK_UP,
    FUNCTIONAL_RESET_TAP,
    FUNCTIONAL_RESET_TRAFFIC,
    LINK_FALLS,
    LINK_FALLS_ONCE,
    MBIST_START_TIMING,
    MBIST_START_EARLIER,
    MBIST_STATUS,
    TRAFFIC_AFTER,
    CHECK_COUNT
  } check_t;

  string check_names [CHECK_COUNT] = '{
    "traffic in both directions before the resets",
    "trst_n: IDCODE in the first scan after the release",
    "trst_n: every clk output as on the reference copy",
    "trst_n: beats in both directions while it is low",
    "trst_n: AHB-Lite reads answered while it is low",
    "ahb_hresetn: ready and OKAY from the edge that samples it",
    "ahb_hresetn: write and read in the first cycle after it",
    "ahb_hresetn: functional outputs as on the reference copy",
    "ahb_hresetn: beats in both directions after it",
    "ahb_hresetn: IDCODE shifted across it",
    "rst_n: no port takes a transfer in the reset",
    "rst_n: AHB-Lite answers ERROR in the reset",
    "rst_n: command taken in the first cycle after it",
    "rst_n: AHB-Lite write in the first cycle after it",
    "every functional reset: links low for the windows given",
    "rst_n: links up within eight cycles of its end",
    "rst_n: IDCODE and tdo as on the reference copy across it",
    "rst_n: beats in both directions after it",
    "links fall only in a functional reset",
    "every functional reset: each link falls once and rises again",
    "MBIST starts: update a quarter cycle after an edge, TAP reset first at edge e0 + k + 1",
    "MBIST start with the TAP reset one edge before k = 0: links stay up",
    "MBIST runs: done with no fail flag, also with rst_n in the hold",
    "beats in both directions after the last MBIST case"};

  // EXPECTED LINK WINDOWS
  // The least number of cycles that each link stays low after a functional reset of any source
  // changes between releases, so it is a run option. A run without it stops at once, because
  // the link check cannot run.
  localparam string LINK_NAMES [2] = '{"fab_link_up", "rfl_link_up"};
  localparam string LINK_OPTIONS [2] = '{"fab_link_low_cycles", "rfl_link_low_cycles"};
  int link_low_cycles [2];

  initial begin
    bit given [2];
    bit usable;
    given[0] = $value$plusargs("fab_link_low_cycles=%d", link_low_cycles[0]);
    given[1] = $value$plusargs("rfl_link_low_cycles=%d", link_low_cycles[1]);
    usable = 1'b1;
    for (int link = 0; link < 2; link++) begin
      if (!given[link]) begin
        fail($sformatf("no +%s=N given, where N is the least number of clk cycles that %s %s",
                       LINK_OPTIONS[link], LINK_NAMES[link], "must stay low after a functional reset"));
        usable = 1'b0;
      end else if (link_low_cycles[link] < 1) begin
        fail($sformatf("+%s=%0d: the window must be at least one cycle", LINK_OPTIONS[link],
                       link_low_cycles[link]));
        usable = 1'b0;
      end
    end
    if (!usable) begin
      $display("gate reset: FAIL");
      $finish;
    end
    check_names[FUNCTIONAL_RESET_LINK_LOW] = $sformatf(
        "every functional reset: links low at least %0d (fab) and %0d (rfl) cycles",
        link_low_cycles[0], link_low_cycles[1]);
  end

  int check_runs [CHECK_COUNT];
  int check_failures [CHECK_COUNT];
  string skipped_check;

  function automatic void check(input check_t which, input bit condition, input string message);
    if (which.name() == skipped_check) begin
      return;
    end
    check_runs[which]++;
    if (!condition) begin
      if (check_failures[which] < REPORTED_FAILURES) begin
        $display("%0.3f ns: %s", $realtime, message);
      end
      check_failures[which]++;
    end
  endfunction

  // FAULTS
  // For showing that the checks fail: the length of each reset applied alone, a second reset
  // applied with each of the others, an output forced unknown after each release, a ring stop
  // that returns no request credits, a check left out, the TAP reset of every MBIST start moved
  // by some edges, and a shorter wait for MBIST done.
  int     rst_cycles = RST_CYCLES;
  int     bus_reset_cycles = BUS_RESET_CYCLES;
  int     trst_tck_cycles = TAP_RESET_TCK_CYCLES;
  string  also_reset_name;
  bit     unknown_output;
  int     trst_shift;
  longint bist_limit = BIST_LIMIT;

  initial begin
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("bus_reset_cycles=%d", bus_reset_cycles));
    void'($value$plusargs("trst_tck_cycles=%d", trst_tck_cycles));
    void'($value$plusargs("also_reset=%s", also_reset_name));
    void'($value$plusargs("skip_check=%s", skipped_check));
    void'($value$plusargs("request_credits=%d", full_request_credits));
    void'($value$plusargs("trst_shift=%d", trst_shift));
    void'($value$plusargs("bist_limit=%d", bist_limit));
    unknown_output = $test$plusargs("unknown_output");
    if (also_reset_name != "" && also_reset_name != "rst_n" && also_reset_name != "ahb_hresetn"
        && also_reset_name != "trst_n") begin
      fail($sformatf("no reset named %s", also_reset_name));
    end
  end

  task automatic also_reset(input int under_test);
    fork
      begin
        if (also_reset_name == "rst_n" && under_test != FUNCTIONAL) begin
          rst_n = 1'b0;
          #(RST_CYCLES * CLK_PERIOD);
          rst_n = 1'b1;
        end else if (also_reset_name == "ahb_hresetn" && under_test != BUS) begin
          ahb_hresetn = 1'b0;
          #(BUS_RESET_CYCLES * CLK_PERIOD);
          ahb_hresetn = 1'b1;
        end else if (also_reset_name == "trst_n" && under_test != TAP) begin
          trst_n = 1'b0;
          #(TAP_RESET_TCK_CYCLES * TCK_PERIOD);
          trst_n = 1'b1;
        end
      end
    join_none
  endtask

  task automatic force_unknown();
    if (unknown_output) begin
      fork
        begin
          repeat (20) @(posedge clk);
          force ahb_hresp = 1'bx;
          repeat (2) @(posedge clk);
          release ahb_hresp;
        end
      join_none
    end
  endtask

  // REFERENCE COPY
  // A second copy of the block takes the same inputs and the same power-up, but none of the
  // resets applied alone later. The outputs of each domain that a reset must leave alone are
  // compared with it at every clk cycle, and tdo at every tck edge.
  bit resets_apart;

  wire           reference_rst_n = rst_n | resets_apart;
  wire           reference_ahb_hresetn = ahb_hresetn | resets_apart;
  wire           reference_trst_n = trst_n | resets_apart;
  wire           reference_tdo;
  wire           reference_cmd_ready;
  wire           reference_ls_rd_req_valid;
  wire  [13:0]   reference_ls_rd_req_addr;
  wire           reference_ls_wr_valid;
  wire  [13:0]   reference_ls_wr_addr;
  wire  [127:0]  reference_ls_wr_data;
  wire  [15:0]   reference_ls_wr_mask;
  wire           reference_fab_link_up;
  wire           reference_fab_req_valid;
  wire           reference_fab_req_write;
  wire  [63:0]   reference_fab_req_addr;
  wire  [7:0]    reference_fab_req_len;
  wire  [6:0]    reference_fab_req_tag;
  wire           reference_fab_wd_valid;
  wire  [6:0]    reference_fab_wd_tag;
  wire  [2:0]    reference_fab_wd_beat;
  wire  [127:0]  reference_fab_wd_data;
  wire  [15:0]   reference_fab_wd_strb;
  wire           reference_fab_wd_last;
  wire           reference_rfl_link_up;
  wire           reference_rfl_req_valid;
  wire  [39:0]   reference_rfl_req_vsid;
  wire  [15:0]   reference_rfl_req_page;
  wire           reference_rfl_rsp_ready;
  wire           reference_ahb_hreadyout;
  wire  [31:0]   reference_ahb_hrdata;
  wire           reference_ahb_hresp;

  mfc reference (
    .*,
    .rst_n          (reference_rst_n),
    .ahb_hresetn    (reference_ahb_hresetn),
    .trst_n         (reference_trst_n),
    .tdo            (reference_tdo),
    .scan_out       (),
    .cmd_ready      (reference_cmd_ready),
    .ls_rd_req_valid(reference_ls_rd_req_valid),
    .ls_rd_req_addr (reference_ls_rd_req_addr),
    .ls_wr_valid    (reference_ls_wr_valid),
    .ls_wr_addr     (reference_ls_wr_addr),
    .ls_wr_data     (reference_ls_wr_data),
    .ls_wr_mask     (reference_ls_wr_mask),
    .fab_link_up    (reference_fab_link_up),
    .fab_req_valid  (reference_fab_req_valid),
    .fab_req_write  (reference_fab_req_write),
    .fab_req_addr   (reference_fab_req_addr),
    .fab_req_len    (reference_fab_req_len),
    .fab_req_tag    (reference_fab_req_tag),
    .fab_wd_valid   (reference_fab_wd_valid),
    .fab_wd_tag     (reference_fab_wd_tag),
    .fab_wd_beat    (reference_fab_wd_beat),
    .fab_wd_data    (reference_fab_wd_data),
    .fab_wd_strb    (reference_fab_wd_strb),
    .fab_wd_last    (reference_fab_wd_last),
    .rfl_link_up    (reference_rfl_link_up),
    .rfl_req_valid  (reference_rfl_req_valid),
    .rfl_req_vsid   (reference_rfl_req_vsid),
    .rfl_req_page   (reference_rfl_req_page),
    .rfl_rsp_ready  (reference_rfl_rsp_ready),
    .ahb_hreadyout  (reference_ahb_hreadyout),
    .ahb_hrdata     (reference_ahb_hrdata),
    .ahb_hresp      (reference_ahb_hresp)
  );

  `define MFC_COMPARED(port) if (port !== reference_``port) differing = {differing, " ", `"port`"};

  function automatic string functional_differences();
    string differing = "";
    `MFC_COMPARED(cmd_ready)
    `MFC_COMPARED(ls_rd_req_valid)
    `MFC_COMPARED(ls_rd_req_addr)
    `MFC_COMPARED(ls_wr_valid)
    `MFC_COMPARED(ls_wr_addr)
    `MFC_COMPARED(ls_wr_data)
    `MFC_COMPARED(ls_wr_mask)
    `MFC_COMPARED(fab_link_up)
    `MFC_COMPARED(fab_req_valid)
    `MFC_COMPARED(fab_req_write)
    `MFC_COMPARED(fab_req_addr)
    `MFC_COMPARED(fab_req_len)
    `MFC_COMPARED(fab_req_tag)
    `MFC_COMPARED(fab_wd_valid)
    `MFC_COMPARED(fab_wd_tag)
    `MFC_COMPARED(fab_wd_beat)
    `MFC_COMPARED(fab_wd_data)
    `MFC_COMPARED(fab_wd_strb)
    `MFC_COMPARED(fab_wd_last)
    `MFC_COMPARED(rfl_link_up)
    `MFC_COMPARED(rfl_req_valid)
    `MFC_COMPARED(rfl_req_vsid)
    `MFC_COMPARED(rfl_req_page)
    `MFC_COMPARED(rfl_rsp_ready)
    return differing;
  endfunction

  function automatic string bus_differences();
    string differing = "";
    `MFC_COMPARED(ahb_hreadyout)
    `MFC_COMPARED(ahb_hrdata)
    `MFC_COMPARED(ahb_hresp)
    return differing;
  endfunction

  `undef MFC_COMPARED

  bit     compare_functional;
  bit     compare_bus;
  bit     compare_tap;
  check_t compare_check;

  always @(negedge clk) begin
    #(CLK_PERIOD / 4);
    if (compare_functional) begin
      string differing;
      differing = functional_differences();
      if (compare_bus) begin
        differing = {differing, bus_differences()};
      end
      check(compare_check, differing == "",
            $sformatf("edge %0d: differs from the reference copy:%s", cycle, differing));
    end
  end

  always @(posedge tck) begin
    if (compare_tap) begin
      check(FUNCTIONAL_RESET_TAP, tdo === reference_tdo,
            $sformatf("tdo is %b, %b on the reference copy", tdo, reference_tdo));
    end
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // tck runs free through the power-up and stops low, and the TAP tasks drive it from then on
  bit tck_running = 1'b1;
  bit tck_stopped;

  initial begin
    tck = 1'b0;
    #(TCK_PERIOD / 8);
    forever begin
      #(TCK_PERIOD / 2);
      if (!tck_running && !tck) begin
        break;
      end
      tck = ~tck;
    end
    tck_stopped = 1'b1;
  end

  // CHECKS
  bit released [3];
  bit checking;
  int samples [CONTROLS];
  int unknowns [CONTROLS];

  task automatic sample(input int index);
    if (!checking || !released[CONTROL_RESET[index]]) begin
      return;
    end
    samples[index]++;
    if ($isunknown(controls[index])) begin
      if (unknowns[index] < REPORTED_UNKNOWNS) begin
        $display("%0.3f ns: %s is %b after %s", $realtime, CONTROL_NAMES[index], controls[index],
                 RESET_NAMES[CONTROL_RESET[index]]);
      end
      unknowns[index]++;
    end
  endtask

  // Outputs are taken a quarter cycle after the falling edge, behind any release at that edge
  always @(negedge clk) begin
    #(CLK_PERIOD / 4);
    for (int index = 0; index < CONTROLS; index++) begin
      if (CONTROL_RESET[index] != TAP) begin
        sample(index);
      end
    end
  end

  always @(posedge tck) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (CONTROL_RESET[index] == TAP) begin
        sample(index);
      end
    end
  end

  // Payload is checked only while its valid is high. ahb_hrdata is checked by the bus master
  // at the end of each read, and scan_out counts only in shift, which does not occur here.
  task automatic check_payload(input string name, input logic valid, input logic unknown);
    if (valid === 1'b1 && unknown) begin
      fail($sformatf("%0.3f ns: %s is unknown while its valid is high", $realtime, name));
    end
  endtask

  always @(negedge clk) begin
    #(CLK_PERIOD / 4);
    if (checking && released[FUNCTIONAL]) begin
      check_payload("ls_rd_req_addr", ls_rd_req_valid, $isunknown(ls_rd_req_addr));
      check_payload("ls_wr_addr, ls_wr_data, ls_wr_mask", ls_wr_valid,
                    $isunknown({ls_wr_addr, ls_wr_data, ls_wr_mask}));
      check_payload("fab_req_write, fab_req_addr, fab_req_len, fab_req_tag", fab_req_valid,
                    $isunknown({fab_req_write, fab_req_addr, fab_req_len, fab_req_tag}));
      check_payload("fab_wd_tag, fab_wd_beat, fab_wd_data, fab_wd_strb, fab_wd_last",
                    fab_wd_valid,
                    $isunknown({fab_wd_tag, fab_wd_beat, fab_wd_data, fab_wd_strb, fab_wd_last}));
      check_payload("rfl_req_vsid, rfl_req_page", rfl_req_valid,
                    $isunknown({rfl_req_vsid, rfl_req_page}));
    end
  end

  // FUNCTIONAL RESET WATCH
  // Edges are counted from the first that samples rst_n low (L) and the first that samples it
  // high again (R). The logic enters reset within four cycles of the fall and leaves it within
  // four of the rise, so the ports must be closed at the edges L+4 to R+3, and the first cycle
  // after the reset ends at R+4 at the latest.
  bit     functional_watch;
  longint low_edge;
  longint high_edge;
  longint first_command_edge;

  always @(negedge clk) begin
    longint coming;
    coming = cycle + 1;
    if (functional_watch) begin
      if (coming >= low_edge + RESET_ENTRY_CYCLES && coming <= high_edge + RESET_EXIT_CYCLES - 1) begin
        check(FUNCTIONAL_RESET_PORTS,
              {cmd_ready, ls_rd_req_valid, ls_wr_valid, fab_req_valid, fab_wd_valid, rfl_req_valid,
               fab_link_up, rfl_link_up} === 8'd0,
              $sformatf({"edge L+%0d: cmd_ready %b, ls_rd_req_valid %b, ls_wr_valid %b, ",
                         "fab_req_valid %b, fab_wd_valid %b, rfl_req_valid %b, fab_link_up %b, ",
                         "rfl_link_up %b"},
                        coming - low_edge, cmd_ready, ls_rd_req_valid, ls_wr_valid, fab_req_valid,
                        fab_wd_valid, rfl_req_valid, fab_link_up, rfl_link_up));
      end
      if (first_command_edge < 0 && coming >= high_edge && cmd_ready === 1'b1) begin
        first_command_edge = coming;
      end
    end
  end

  // LINK WINDOWS
  // A window is a link's low run after it has been seen high, counted in the same way after
  // every functional reset, whatever its source. The power-up reset has none, since the links
  // start unknown.
  typedef enum int {
    RST_MINIMUM,
    RST_SHORT,
    MBIST_START,
    MBIST_RUN,
    MBIST_HOLD_RST,
    CASE_KINDS
  } case_t;

  localparam string CASE_NAMES [CASE_KINDS] = '{
    "rst_n of minimum length",
    "rst_n sampled low for one edge less",
    "MBIST start ended by trst_n",
    "full MBIST run",
    "rst_n during an MBIST hold"};

  bit     case_open;
  case_t  case_kind;
  string  case_label;
  int     case_falls [2];
  longint case_window [2];
  longint link_rise_edge [2];
  int     cases_run [CASE_KINDS];
  longint kind_least_low [CASE_KINDS][2] = '{default: -1};
  longint link_least_low [2] = '{-1, -1};   // over every case
  longint link_run [2];
  bit     link_seen_up [2];

  function automatic void open_case(input case_t kind, input string label);
    case_kind = kind;
    case_label = label;
    case_falls = '{0, 0};
    case_window = '{-1, -1};
    link_rise_edge = '{-1, -1};
    case_open = 1'b1;
  endfunction

  function automatic void close_case(input bit links_fall);
    case_open = 1'b0;
    cases_run[case_kind]++;
    if (links_fall) begin
      check(LINK_FALLS_ONCE,
            case_falls[0] == 1 && case_falls[1] == 1 && case_window[0] >= 0 && case_window[1] >= 0,
            $sformatf("%s: fab_link_up fell %0d times, rfl_link_up %0d times, windows %0d and %0d",
                      case_label, case_falls[0], case_falls[1], case_window[0], case_window[1]));
    end
  endfunction

  function automatic void window_ended(input int link, input longint coming);
    longint window;
    window = link_run[link];
    check(FUNCTIONAL_RESET_LINK_LOW, window >= link_low_cycles[link],
          $sformatf("%s: %s low for %0d cycles, expected at least %0d",
                    case_open ? case_label : "outside the cases", LINK_NAMES[link], window,
                    link_low_cycles[link]));
    if (link_least_low[link] < 0 || window < link_least_low[link]) begin
      link_least_low[link] = window;
    end
    if (case_open) begin
      case_window[link] = window;
      if (kind_least_low[case_kind][link] < 0 || window < kind_least_low[case_kind][link]) begin
        kind_least_low[case_kind][link] = window;
      end
      if (link_rise_edge[link] < 0) begin
        link_rise_edge[link] = coming;
      end
    end
  endfunction

  always @(negedge clk) begin
    longint coming;
    logic [1:0] links;
    coming = cycle + 1;
    links = {rfl_link_up, fab_link_up};
    if (checking) begin
      for (int link = 0; link < 2; link++) begin
        if (links[link] === 1'b1) begin
          if (link_run[link] > 0) begin
            window_ended(link, coming);
          end
          link_run[link] = 0;
          link_seen_up[link] = 1'b1;
        end else if (link_seen_up[link]) begin
          if (link_run[link] == 0) begin
            check(LINK_FALLS, case_open,
                  $sformatf("%s low at edge %0d outside a functional reset", LINK_NAMES[link],
                            cycle));
            if (case_open) begin
              case_falls[link]++;
            end
          end
          link_run[link]++;
        end
      end
    end
  end

  // SEQUENCE OF THE RESETS ALONE
  task automatic start_traffic();
    bus_result_t unused_result;
    progress_t start;
    logic unused;
    bit okay;

    resets_apart = 1'b1;
    tck_running = 1'b0;
    wait (tck_stopped);
    @(negedge clk);
    idle_inputs(1'b0);
    tdi = 1'b0;
    ahb_hready = ahb_hreadyout;
    traffic = 1'b1;
    tap_step(1'b0, 1'b0, unused);

    program_slb(unused_result, okay);
    if (!okay) begin
      fail("SLB entry 0 could not be written after the power-up");
    end
    repeat (200) @(posedge clk);
    start = progress;
    repeat (200) @(posedge clk);
    check(TRAFFIC_BEFORE, progress.ls_writes > start.ls_writes && progress.put_beats > start.put_beats,
          $sformatf("%0d local-store writes and %0d put beats in 200 cycles",
                    progress.ls_writes - start.ls_writes, progress.put_beats - start.put_beats));
  endtask

  // trst_n falls in the middle of a BYPASS scan and is released before the rising edge that
  // moves the TAP on, so the next scan shows whether the instruction returned to IDCODE.
  task automatic tap_reset_alone();
    logic [63:0] captured;
    logic unused;
    progress_t start;
    progress_t finish;
    realtime window_end;
    bus_result_t result;
    longint reset_edge;
    int reads;

    compare_check = TAP_RESET_OUTPUTS;
    compare_bus = 1'b1;
    compare_functional = 1'b1;
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (4) tap_step(1'b0, 1'b1, unused);

    window_end = $realtime + TCK_PERIOD / 4 + TAP_RESET_TCK_CYCLES * TCK_PERIOD;
    fork
      begin
        #(TCK_PERIOD / 4);
        if (trst_tck_cycles > 0) begin
          trst_n = 1'b0;
        end
        reset_edge = cycle + 1;
        also_reset(TAP);
        #(trst_tck_cycles * TCK_PERIOD);
        trst_n = 1'b1;
        force_unknown();
      end
      begin
        repeat (trst_tck_cycles) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
      begin
        #(TCK_PERIOD / 4);
        reads = 0;
        while ($realtime < window_end) begin
          bus_transfer(1'b0, ID, '0, result);
          reads++;
          check(TAP_RESET_BUS, bus_okay(result, 1'b0) && (result.data & ID_MASK) === ID_VALUE,
                $sformatf("read of ID while trst_n is low: %s", bus_outcome(result)));
        end
      end
      begin
        #(TCK_PERIOD / 4 + PROGRESS_SKIP * CLK_PERIOD);
        start = progress;
        #(window_end - $realtime);
        finish = progress;
      end
    join
    check(TAP_RESET_PROGRESS, finish.ls_writes > start.ls_writes && finish.put_beats > start.put_beats,
          $sformatf("%0d local-store writes and %0d put beats while trst_n was low",
                    finish.ls_writes - start.ls_writes, finish.put_beats - start.put_beats));
    $display("trst_n low for %0d tck cycles from edge %0d: %0d reads of ID, %0d commands, %0d put beats, %0d local-store writes",
             trst_tck_cycles, reset_edge, reads, finish.commands - start.commands,
             finish.put_beats - start.put_beats, finish.ls_writes - start.ls_writes);

    tap_data(32, '0, captured);
    check(TAP_RESET_IDCODE, captured[31:0] === IDCODE_VALUE,
          $sformatf("first scan after trst_n reads %h, expected IDCODE %h", captured[31:0],
                    IDCODE_VALUE));
    repeat (64) @(posedge clk);
    compare_functional = 1'b0;

    // Five steps with tms high bring the reference copy's TAP back into line
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ahb_hresetn is sampled at the edge that ends the address phase of a read, which it cuts
  // off. A write follows in the first cycle after, then a read of the same register. The SLB
  // entry written is not valid, so the functional side does not see it.
  task automatic bus_reset_alone();
    logic [63:0] captured;
    longint reset_edge;
    bus_result_t write_result;
    bus_result_t read_result;
    progress_t start;
    logic [31:0] value;

    compare_check = BUS_RESET_FUNCTIONAL;
    compare_bus = 1'b0;
    compare_functional = 1'b1;
    fork
      begin
        tap_data(32, '0, captured);
        check(BUS_RESET_TAP, captured[31:0] === IDCODE_VALUE,
              $sformatf("IDCODE scan across ahb_hresetn reads %h", captured[31:0]));
      end
      begin
        wait_edge(cycle + RESET_OFFSET);
        reset_edge = cycle + 1;
        value = 32'h5A00_0000 | 32'(reset_edge[15:0]);
        @(negedge clk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = ID;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        if (bus_reset_cycles > 0) begin
          ahb_hresetn = 1'b0;
        end
        also_reset(BUS);
        wait_edge(reset_edge);
        fork
          bus_transfer(1'b1, SLB_VSID_LOW_7, value, write_result);
          begin
            @(negedge clk);
            check(BUS_RESET_OUTPUTS, ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
                  $sformatf("ahb_hreadyout %b and ahb_hresp %b after the edge that samples ahb_hresetn low",
                            ahb_hreadyout, ahb_hresp));
          end
          begin
            repeat (bus_reset_cycles) @(negedge clk);
            ahb_hresetn = 1'b1;
            force_unknown();
          end
        join
        bus_transfer(1'b0, SLB_VSID_LOW_7, '0, read_result);
        check(BUS_RESET_FIRST_ACCESS,
              write_result.address_edge == reset_edge + BUS_RESET_CYCLES && bus_okay(write_result, 1'b1)
              && bus_okay(read_result, 1'b0) && read_result.data === value,
              $sformatf("bus reset at edge %0d: write %s; read back %s, expected %h", reset_edge,
                        bus_outcome(write_result), bus_outcome(read_result), value));
        $display("ahb_hresetn low at edge %0d: write %s; read back %s",
                 reset_edge, bus_outcome(write_result), bus_outcome(read_result));

        wait_edge(reset_edge + PROGRESS_SKIP);
        start = progress;
        wait_edge(reset_edge + 5 * PROGRESS_SKIP);
        check(BUS_RESET_PROGRESS,
              progress.ls_writes > start.ls_writes && progress.put_beats > start.put_beats,
              $sformatf("%0d local-store writes and %0d put beats after ahb_hresetn",
                        progress.ls_writes - start.ls_writes, progress.put_beats - start.put_beats));
      end
    join
    compare_functional = 1'b0;
  endtask

  // Rise of the links after the rst_n of the case just closed, and its figures
  function automatic void check_links_up(input string name);
    for (int link = 0; link < 2; link++) begin
      check(FUNCTIONAL_RESET_LINK_UP,
            link_rise_edge[link] >= 0
            && link_rise_edge[link] <= high_edge + RESET_EXIT_CYCLES + LINK_DELAY,
            $sformatf("%s: %s up at edge R+%0d, expected R+%0d at the latest", name,
                      LINK_NAMES[link], link_rise_edge[link] - high_edge,
                      RESET_EXIT_CYCLES + LINK_DELAY));
    end
    $display("%s: fab_link_up low %0d cycles and up at R+%0d, rfl_link_up low %0d and up at R+%0d, first command at R+%0d",
             name, case_window[0], link_rise_edge[0] - high_edge, case_window[1],
             link_rise_edge[1] - high_edge, first_command_edge - high_edge);
  endfunction

  // rst_n falls in the middle of an IDCODE scan. A read during the reset must get ERROR, and a
  // write in the first cycle after it starts the SLB programming again.
  task automatic functional_reset_alone();
    logic [63:0] captured;
    bus_result_t error_result;
    bus_result_t first_result;
    bus_result_t read_result;
    progress_t start;
    bit okay;

    compare_tap = 1'b1;
    fork
      begin
        tap_data(32, '0, captured);
        check(FUNCTIONAL_RESET_TAP, captured[31:0] === IDCODE_VALUE,
              $sformatf("IDCODE scan across rst_n reads %h", captured[31:0]));
      end
      begin
        wait_edge(cycle + RESET_OFFSET);
        low_edge = cycle + 1;
        high_edge = low_edge + RST_CYCLES;
        first_command_edge = -1;
        open_case(RST_MINIMUM, "rst_n of minimum length");
        functional_watch = 1'b1;
        @(negedge clk);
        if (rst_cycles > 0) begin
          rst_n = 1'b0;
        end
        also_reset(FUNCTIONAL);
        fork
          begin
            repeat (rst_cycles) @(negedge clk);
            rst_n = 1'b1;
            force_unknown();
          end
          begin
            wait_edge(low_edge + RESET_ENTRY_CYCLES - 1);
            bus_transfer(1'b0, ID, '0, error_result);
            $display("rst_n low at edge %0d (L): read %s", low_edge, bus_outcome(error_result));
            check(FUNCTIONAL_RESET_BUS_ERROR,
                  error_result.address_edge == low_edge + RESET_ENTRY_CYCLES && !error_result.aborted
                  && error_result.error && error_result.error_first,
                  $sformatf("read in the reset: %s, expected a two-cycle ERROR",
                            bus_outcome(error_result)));
            wait_edge(high_edge + RESET_EXIT_CYCLES - 1);
            program_slb(first_result, okay);
            bus_transfer(1'b0, SLB, '0, read_result);
            $display("rst_n high at edge %0d (R): write %s", high_edge, bus_outcome(first_result));
            check(FUNCTIONAL_RESET_FIRST_ACCESS,
                  first_result.address_edge == high_edge + RESET_EXIT_CYCLES
                  && bus_okay(first_result, 1'b1) && okay && bus_okay(read_result, 1'b0)
                  && read_result.data === ESID[31:0],
                  $sformatf("write at edge R+%0d: %s; read back %s", first_result.address_edge - high_edge,
                            bus_outcome(first_result), bus_outcome(read_result)));
          end
        join
        wait_edge(high_edge + RESET_EXIT_CYCLES + 2 * LINK_DELAY);
        functional_watch = 1'b0;
        check(FUNCTIONAL_RESET_FIRST_COMMAND,
              first_command_edge >= high_edge && first_command_edge <= high_edge + RESET_EXIT_CYCLES,
              $sformatf("first command after rst_n taken at edge R+%0d", first_command_edge - high_edge));
        close_case(1'b1);
        check_links_up("rst_n");
      end
    join
    compare_tap = 1'b0;

    repeat (100) @(posedge clk);
    start = progress;
    repeat (400) @(posedge clk);
    check(FUNCTIONAL_RESET_TRAFFIC,
          progress.ls_writes > start.ls_writes && progress.put_beats > start.put_beats,
          $sformatf("%0d local-store writes and %0d put beats after rst_n",
                    progress.ls_writes - start.ls_writes, progress.put_beats - start.put_beats));
  endtask

  // OTHER FUNCTIONAL RESETS
  realtime edge_time;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  // The SLB is cleared with the rest of the functional state, so it is written again after each
  // case to keep gets and puts running into the next one.
  task automatic restart_traffic(input string after);
    bus_result_t unused_result;
    bit okay;
    program_slb(unused_result, okay);
    if (!okay) begin
      fail($sformatf("SLB entry 0 could not be written after %s", after));
    end
  endtask

  // rst_n low for seven edges, as the synchronizer sees a minimum rst_n whose fall it takes one
  // edge late or whose rise one edge early
  task automatic short_functional_reset();
    wait_edge(cycle + RESET_OFFSET);
    low_edge = cycle + 1;
    high_edge = low_edge + RST_CYCLES - 1;
    first_command_edge = -1;
    open_case(RST_SHORT, "rst_n sampled low for 7 edges");
    functional_watch = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RST_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    wait_edge(high_edge + RESET_EXIT_CYCLES + 2 * LINK_DELAY);
    functional_watch = 1'b0;
    close_case(1'b1);
    check_links_up("rst_n for 7 edges");
    restart_traffic("rst_n");
  endtask

  // Starts the next one-bit data scan so that its update falls a quarter cycle after a clk edge
  task automatic align_update();
    realtime lead;
    realtime offset;
    lead = UPDATE_STEPS * TCK_PERIOD;
    @(posedge clk);
    offset = CLK_PERIOD * $ceil(lead / CLK_PERIOD) - lead + CLK_PERIOD / 4;
    if (offset >= CLK_PERIOD) begin
      offset -= CLK_PERIOD;
    end
    #(offset);
  endtask

  // Edge e0 is the first to sample the run bit. trst_n falls three quarters into the cycle
  // before edge e0 + 1 + k, the first edge to see the TAP reset. At k = -1 the run bit and the
  // TAP reset pass the synchronizer together and the engine must not start.
  task automatic mbist_start_ended(input int k);
    logic [63:0] captured;
    logic unused;
    realtime update_phase;
    longint run_edge;
    longint reset_edge;
    bit trst_released;
    string label;

    label = $sformatf("MBIST start ended by trst_n, k = %0d", k);
    tap_instruction(IR_MBIST_CTRL);
    open_case(MBIST_START, label);
    align_update();
    fork
      begin
        tap_data(1, 64'd1, captured);
        while (!trst_released) begin
          tap_step(1'b1, 1'b0, unused);
        end

        // The reference copy's TAP, which trst_n does not reach, is reset by tms
        repeat (5) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
      begin
        @(data_updated);
        update_phase = $realtime - edge_time;
        run_edge = cycle + 1;
        #(((k + trst_shift < -1 ? -1 : k + trst_shift) + 1.5) * CLK_PERIOD);
        trst_n = 1'b0;
        reset_edge = cycle + 1;
        repeat (3) @(negedge tck);
        #(TCK_PERIOD / 4);
        trst_n = 1'b1;
        trst_released = 1'b1;
      end
    join
    wait_edge(reset_edge + LINK_LIMIT);
    @(negedge clk);
    check(MBIST_START_TIMING,
          update_phase > CLK_PERIOD / 8 && update_phase < 3 * CLK_PERIOD / 8
          && reset_edge == run_edge + k + 1,
          $sformatf("%s: update %0.3f ns after an edge, TAP reset first sampled at e0 + %0d",
                    label, update_phase, reset_edge - run_edge));
    close_case(k >= 0);
    if (k < 0) begin
      check(MBIST_START_EARLIER, case_falls[0] == 0 && case_falls[1] == 0,
            $sformatf("%s: fab_link_up fell %0d times, rfl_link_up %0d times", label,
                      case_falls[0], case_falls[1]));
      $display("%s: run bit at edge %0d, TAP reset at edge %0d, falls of the links %0d and %0d",
               label, run_edge, reset_edge, case_falls[0], case_falls[1]);
    end else begin
      $display("%s: run bit at edge %0d, TAP reset at edge %0d, fab_link_up low %0d cycles, rfl_link_up low %0d",
               label, run_edge, reset_edge, case_window[0], case_window[1]);
      restart_traffic(label);
    end
  endtask

  // A full run, as in the MBIST procedure. With rst_n given, a minimum rst_n is applied while
  // the engine marches, and the status must not change.
  task automatic mbist_full_run(input bit with_reset);
    logic [63:0] captured;
    longint started;
    longint done_at;
    longint cleared;
    logic [10:0] status;
    string label;

    label = with_reset ? "full MBIST run with rst_n in its hold" : "full MBIST run";
    tap_instruction(IR_MBIST_CTRL);
    open_case(with_reset ? MBIST_HOLD_RST : MBIST_RUN, label);
    fork
      tap_data(1, 64'd1, captured);
      begin
        @(data_updated);
        started = cycle;
      end
    join

    // Poll
    fork
      begin
        tap_instruction(IR_MBIST_STATUS);
        status = '0;
        done_at = -1;
        while (done_at < 0 && cycle - started <= bist_limit) begin
          tap_data(11, '0, captured);
          status = captured[10:0];
          if ($isunknown(status)) begin
            break;
          end
          if (status[0]) begin
            done_at = cycle;
          end
        end
      end
      begin
        if (with_reset) begin
          wait_edge(started + RUN_RESET_CYCLES);
          @(negedge clk);
          rst_n = 1'b0;
          repeat (RST_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    check(MBIST_STATUS, status === 11'b000_0000_0001 && done_at >= 0,
          $sformatf("%s: MBIST_STATUS %b after %0d clk cycles", label, status, cycle - started));

    // Release
    tap_instruction(IR_MBIST_CTRL);
    fork
      tap_data(1, 64'd0, captured);
      begin
        @(data_updated);
        cleared = cycle;
      end
    join
    wait_edge(cleared + LINK_LIMIT);
    @(negedge clk);
    close_case(1'b1);
    $display("%s: done read %0d clk cycles after the run bit was set, fab_link_up low %0d cycles, rfl_link_up low %0d",
             label, done_at - started, case_window[0], case_window[1]);
    restart_traffic(label);
  endtask

  // rst_n falls some cycles before the update that clears the run bit (lead > 0) or after it,
  // so that its synchronized reset ends on either side of the end of the hold
  task automatic mbist_hold_reset(input int lead);
    logic [63:0] captured;
    longint cleared;
    string label;

    label = $sformatf("MBIST hold with rst_n falling %0d cycles %s the run bit's clearing",
                      lead < 0 ? -lead : lead, lead < 0 ? "after" : "before");
    tap_instruction(IR_MBIST_CTRL);
    open_case(MBIST_HOLD_RST, label);
    tap_data(1, 64'd1, captured);
    repeat (HOLD_CYCLES) @(posedge clk);
    align_update();
    fork
      tap_data(1, 64'd0, captured);
      begin
        @(data_updated);
        cleared = cycle + 1;
      end
      begin
        #(UPDATE_STEPS * TCK_PERIOD - lead * CLK_PERIOD);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RST_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_edge(cleared + LINK_LIMIT);
    @(negedge clk);
    close_case(1'b1);
    $display("%s: run bit cleared at edge %0d, fab_link_up low %0d cycles, rfl_link_up low %0d",
             label, cleared, case_window[0], case_window[1]);
    restart_traffic(label);
  endtask

  // SEQUENCE
  // The block starts from X with every reset released and its payload inputs X. The three
  // resets are then asserted together and each is held for its minimum length. With traffic
  // running, each reset is then applied alone at its minimum length, and the functional reset
  // also from a short rst_n, from MBIST starts that trst_n ends and from MBIST holds.
  initial begin
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    idle_inputs(1'bx);
    checking = 1'b1;

    repeat (4) @(negedge tck);
    #(TCK_PERIOD / 4);
    fork
      begin
        rst_n = 1'b0;
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        released[FUNCTIONAL] = 1'b1;
      end
      begin
        ahb_hresetn = 1'b0;
        repeat (BUS_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        ahb_hresetn = 1'b1;
        released[BUS] = 1'b1;
      end
      begin
        trst_n = 1'b0;
        repeat (TAP_RESET_TCK_CYCLES) @(posedge tck);
        @(negedge tck);
        #(TCK_PERIOD / 4);
        trst_n = 1'b1;
        released[TAP] = 1'b1;
      end
    join
    repeat (CHECK_CYCLES) @(posedge clk);

    start_traffic();
    tap_reset_alone();
    bus_reset_alone();
    functional_reset_alone();
    short_functional_reset();

    // From k = 3 the hold alone is as long as a minimum rst_n. The cases go on to k = 20, where
    // the TAP reset reaches the engine after its 16 settling cycles, once the collars have
    // switched to it. Each later start only holds one edge longer.
    for (int k = -1; k <= 20; k++) begin
      mbist_start_ended(k);
    end
    mbist_full_run(1'b0);
    mbist_full_run(1'b1);
    for (int lead = 8; lead >= -4; lead--) begin
      mbist_hold_reset(lead);
    end

    begin
      progress_t start;
      repeat (100) @(posedge clk);
      start = progress;
      repeat (400) @(posedge clk);
      check(TRAFFIC_AFTER,
            progress.ls_writes > start.ls_writes && progress.put_beats > start.put_beats,
            $sformatf("%0d local-store writes and %0d put beats after the last MBIST case",
                      progress.ls_writes - start.ls_writes, progress.put_beats - start.put_beats));
    end
    checking = 1'b0;
    for (int link = 0; link < 2; link++) begin
      if (link_run[link] > 0) begin
        fail($sformatf("%s still low at the end", LINK_NAMES[link]));
      end
    end

    // Summary
    $display("samples  unknown  last  output, checked after");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%7d  %7d     %b  %s, %s", samples[index], unknowns[index], controls[index],
               CONTROL_NAMES[index], RESET_NAMES[CONTROL_RESET[index]]);
      if (unknowns[index] > 0) begin
        fail($sformatf("%s is unknown after %s", CONTROL_NAMES[index],
                       RESET_NAMES[CONTROL_RESET[index]]));
      end
      if (samples[index] == 0) begin
        fail($sformatf("%s was never checked", CONTROL_NAMES[index]));
      end
    end
    $display("   runs   failed  check");
    if (skipped_check != "") begin
      bit known;
      known = 1'b0;
      for (int index = 0; index < CHECK_COUNT; index++) begin
        known |= check_t'(index).name() == skipped_check;
      end
      if (!known) begin
        fail($sformatf("no check named %s", skipped_check));
      end
    end
    for (int index = 0; index < CHECK_COUNT; index++) begin
      $display("%7d  %7d  %s", check_runs[index], check_failures[index], check_names[index]);
      if (check_runs[index] == 0) begin
        fail($sformatf("never checked: %s", check_names[index]));
      end else if (check_failures[index] > 0) begin
        fail($sformatf("failed %0d of %0d times: %s", check_failures[index], check_runs[index],
                       check_names[index]));
      end
    end
    $display("    fab     rfl  cases  least windows after");
    for (int kind = 0; kind < CASE_KINDS; kind++) begin
      $display("%7d  %6d  %5d  %s", kind_least_low[kind][0], kind_least_low[kind][1], cases_run[kind],
               CASE_NAMES[kind]);
    end
    if (link_least_low[0] < 0 || link_least_low[1] < 0) begin
      $display("gate reset: no link window was seen");
    end else begin
      $display("gate reset: %s low at least %0d cycles, %s low at least %0d cycles", LINK_NAMES[0],
               link_least_low[0], LINK_NAMES[1], link_least_low[1]);
    end
    $display("%s", $sformatf({"traffic: %0d commands, %0d fabric requests, %0d put beats, ",
                              "%0d get beats, %0d local-store reads and %0d writes, %0d refills"},
                             progress.commands, progress.fab_requests, progress.put_beats,
                             progress.get_beats, progress.ls_reads, progress.ls_writes,
                             progress.refills));
    if (failures == 0) begin
      $display("gate reset: PASS");
    end else begin
      $display("gate reset: FAIL");
    end
    $finish;
  end

endmodule
