`timescale 1ns/1ps

module mfc_gate_capture_tb;

  `include "mfc_gate_bench.svh"
  `include "mfc_gate_tap.svh"
  `include "scan_chains.svh"
  `include "scan_flops.svh"
  `include "collar_nets.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime CAPTURE_PERIOD = 1.072;
  localparam int SEED = 1;
  localparam int SEED_TRIES = 200;
  localparam int REPORTED_MISMATCHES = 8;

  // +ungated_prediction predicts D for every flop whatever its gate, to see the check fail
  bit ungated_prediction = $test$plusargs("ungated_prediction");

  // PATTERN
  // Random flop states from a fixed seed, with every MBIST engine and compare held off
  logic [LONGEST-1:0] pattern [CHAINS];
  int unsigned random_state;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  function automatic void make_pattern(int seed);
    random_state = 32'h9e3779b9 ^ seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LONGEST; position++) begin
        pattern[chain][position] = position < CHAIN_LENGTH[chain] ? random_bit() : 1'b0;
      end
    end
    for (int pin = 0; pin < PINNED; pin++) begin
      pattern[PINNED_CHAIN[pin]][PINNED_POSITION[pin]] = PINNED_STATE[pin];
    end
  endfunction

  // SHIFT AND CAPTURE
  // clk and tck from one source, as in the shift test. The last load edge launches, and the
  // capture edge follows it by one functional period with scan_en low in between.
  task automatic shift_edge(input logic [CHAINS-1:0] data);
    scan_in = data;
    #(SHIFT_PERIOD / 2);
    clk = 1'b1;
    tck = 1'b1;
    #(SHIFT_PERIOD * 0.4);
  endtask

  task automatic load_pattern();
    for (int shift = 0; shift < LONGEST; shift++) begin
      logic [CHAINS-1:0] data;
      int position;
      position = LONGEST - 1 - shift;
      for (int chain = 0; chain < CHAINS; chain++) begin
        data[chain] = position < CHAIN_LENGTH[chain]
                    ? pattern[chain][position] ^ ENTRY_INVERTS[chain][position] : 1'b0;
      end
      shift_edge(data);
      if (shift < LONGEST - 1) begin
        #(SHIFT_PERIOD * 0.1);
        clk = 1'b0;
        tck = 1'b0;
      end
    end
  endtask

  // SAMPLES OF ONE RUN
  typedef struct {
    logic [LONGEST-1:0]      loaded [CHAINS];
    logic [LONGEST-1:0]      inputs [CHAINS];
    logic [LONGEST-1:0]      unloaded [CHAINS];
    logic [CONTROL_BITS-1:0] control [COLLARS];
    logic                    wdata [BYPASS_BITS];
    logic                    test_mode;
    logic                    sites [FAULTS];
    logic                    gates [GATE_ENTRIES];
  } run_t;

  function automatic void record_unload(ref run_t run, input int steps);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      position = CHAIN_LENGTH[chain] - 1 - steps;
      if (position >= 0) begin
        run.unloaded[chain][position] = scan_out[chain] ^ CHAIN_INVERTS[chain]
                                      ^ ENTRY_INVERTS[chain][position];
      end
    end
  endfunction

  // Entered right after the launch edge of the load. A fault is forced from the launch to the
  // capture edge only, which is all that the capture sees, because the simulator runs far
  // slower while any net is forced.
  task automatic capture_and_unload(ref run_t run, input int fault, input logic stuck);
    if (fault >= 0) begin
      force_fault(fault, stuck);
    end
    #(CAPTURE_PERIOD / 4);
    scan_en = 1'b0;
    #(CAPTURE_PERIOD / 4);
    clk = 1'b0;
    tck = 1'b0;
    #(CAPTURE_PERIOD / 2 - 0.05);
    read_flop_states(run.loaded);
    read_flop_inputs(run.inputs);
    read_collar_inputs(run.control, run.wdata);
    read_gate_enables(run.gates);
    run.test_mode = read_test_mode();
    for (int site = 0; site < FAULTS; site++) begin
      run.sites[site] = fault_site(site);
    end
    #0.05;
    clk = 1'b1;
    tck = 1'b1;
    #(CAPTURE_PERIOD * 0.4);
    if (fault >= 0) begin
      release_fault(fault);
    end
    record_unload(run, 0);
    #(CAPTURE_PERIOD * 0.1);
    clk = 1'b0;
    tck = 1'b0;
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 2);
    for (int step = 1; step < LONGEST; step++) begin
      shift_edge('0);
      record_unload(run, step);
      #(SHIFT_PERIOD * 0.1);
      clk = 1'b0;
      tck = 1'b0;
    end
  endtask

  // PREDICTION
  // A flop takes its D pin only if every gate on its clock path had ENA or SE high at the
  // capture edge, and otherwise keeps the loaded value.
  function automatic logic flop_clocked(const ref run_t run, input int chain, input int position);
    logic clocked;
    clocked = 1'b1;
    for (int gate = FLOP_GATE[chain][position]; gate >= 0; gate = GATE_PARENT[gate]) begin
      clocked &= run.gates[gate];
    end
    return clocked;
  endfunction

  function automatic logic predicted_flop(const ref run_t run, input int chain, input int position);
    logic clocked;
    clocked = ungated_prediction ? 1'b1 : flop_clocked(run, chain, position);
    if (clocked === 1'b1) begin
      return run.inputs[chain][position];
    end
    if (clocked === 1'b0) begin
      return run.loaded[chain][position];
    end
    return 1'bx;
  endfunction

  function automatic logic collar_enabled(const ref run_t run, input int collar);
    return run.test_mode && |(run.control[collar] & CONTROL_ENABLE[collar]);
  endfunction

  function automatic logic predicted_bypass(const ref run_t run, input int bit_number);
    int collar;
    int index;
    logic fold;
    collar = BYPASS_COLLAR[bit_number];
    index = BYPASS_INDEX[bit_number];
    fold = run.control[collar][index % COLLAR_CONTROL_BITS[collar]];
    if (collar_enabled(run, collar) === 1'b1) begin
      return run.wdata[bit_number] ^ fold;
    end
    if (collar_enabled(run, collar) === 1'b0) begin
      return run.loaded[BYPASS_CHAIN[bit_number]][BYPASS_POSITION[bit_number]];
    end
    return 1'bx;
  endfunction

  // CHECKS OF ONE RUN
  // Every flop must load as the pattern says and unload as its gate predicts. A bypass flop
  // must also unload as its collar's rule gives from the sampled inputs. Under a fault that
  // rule is not checked, because synthesis may rely on relations between the collar inputs (a
  // write only with the enable, say) that the fault breaks.
  typedef struct {
    int errors;
    int open;
    int closed;
    int ungated;
  } outcome_t;

  function automatic outcome_t check_run(const ref run_t run, input string title, input bit rule);
    outcome_t outcome;
    int errors;
    errors = 0;
    outcome = '{default: 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic loaded;
        logic unloaded;
        logic expected;
        logic clocked;
        loaded = run.loaded[chain][position];
        unloaded = run.unloaded[chain][position];
        expected = predicted_flop(run, chain, position);
        clocked = flop_clocked(run, chain, position);
        if (FLOP_GATE[chain][position] < 0) begin
          outcome.ungated++;
        end else if (clocked === 1'b1) begin
          outcome.open++;
        end else if (clocked === 1'b0) begin
          outcome.closed++;
        end
        if (loaded !== pattern[chain][position]) begin
          if (errors++ < REPORTED_MISMATCHES) begin
            $display("%s: %s loaded %b, pattern %b", title, FLOP_NAME[chain][position], loaded,
                     pattern[chain][position]);
          end
        end
        if ($isunknown(expected) || $isunknown(unloaded) || unloaded !== expected) begin
          if (errors++ < REPORTED_MISMATCHES) begin
            $display("%s: %s unloads %b, D was %b, %s", title, FLOP_NAME[chain][position],
                     unloaded, run.inputs[chain][position], FLOP_GATE[chain][position] < 0
                     ? "no clock gate"
                     : $sformatf("clock gate %s %b", GATE_NAME[FLOP_GATE[chain][position]],
                                 clocked));
          end
        end
      end
    end
    for (int number = 0; number < BYPASS_BITS; number++) begin
      logic expected;
      logic unloaded;
      expected = predicted_bypass(run, number);
      unloaded = run.unloaded[BYPASS_CHAIN[number]][BYPASS_POSITION[number]];
      if (!rule) begin
        continue;
      end
      if ($isunknown(expected) || $isunknown(unloaded) || unloaded !== expected) begin
        if (errors++ < REPORTED_MISMATCHES) begin
          $display("%s: %s bypass[%0d] unloads %b, collar rule gives %b", title,
                   COLLAR_NAME[BYPASS_COLLAR[number]], BYPASS_INDEX[number], unloaded, expected);
        end
      end
    end
    outcome.errors = errors;
    return outcome;
  endfunction

  function automatic int bypass_differences(const ref run_t run, const ref run_t reference,
                                            input int collar, output int elsewhere);
    int count;
    count = 0;
    elsewhere = 0;
    for (int number = 0; number < BYPASS_BITS; number++) begin
      int chain;
      int position;
      chain = BYPASS_CHAIN[number];
      position = BYPASS_POSITION[number];
      if (run.unloaded[chain][position] !== reference.unloaded[chain][position]) begin
        if (BYPASS_COLLAR[number] == collar) begin
          count++;
        end else begin
          elsewhere++;
        end
      end
    end
    return count;
  endfunction

  // PATTERN SEARCH
  // The shared pattern must enable every collar. A fault's own pattern must enable its collar
  // and, for an enable that reaches the collar's clock gate, leave the other enable of that
  // collar off, so that the stuck value turns the capture off.
  function automatic bit activates(input int fault, input logic [CONTROL_BITS-1:0] control [COLLARS],
                                   input logic wdata [BYPASS_BITS], input logic test_mode);
    int collar;
    int bit_number;
    if (test_mode !== 1'b1) begin
      return 1'b0;
    end
    if (fault < 0) begin
      for (collar = 0; collar < COLLARS; collar++) begin
        if ($isunknown(control[collar]) || !(|(control[collar] & CONTROL_ENABLE[collar]))) begin
          return 1'b0;
        end
      end
      foreach (wdata[number]) begin
        if ($isunknown(wdata[number])) begin
          return 1'b0;
        end
      end
      return 1'b1;
    end
    collar = FAULT_COLLAR[fault];
    bit_number = FAULT_BIT[fault];
    if ($isunknown(control[collar]) || !(|(control[collar] & CONTROL_ENABLE[collar]))) begin
      return 1'b0;
    end
    for (int number = 0; number < BYPASS_BITS; number++) begin
      if (BYPASS_COLLAR[number] == collar && $isunknown(wdata[number])) begin
        return 1'b0;
      end
    end
    if (FAULT_ALONE[fault]) begin
      return (control[collar] & CONTROL_ENABLE[collar]) == (1 << bit_number);
    end
    return 1'b1;
  endfunction

  task automatic find_pattern(input int fault, output int seed, output bit found);
    found = 1'b0;
    for (seed = SEED; seed < SEED + SEED_TRIES; seed++) begin
      logic [CONTROL_BITS-1:0] control [COLLARS];
      logic wdata [BYPASS_BITS];
      make_pattern(seed);
      load_pattern();
      read_collar_inputs(control, wdata);
      found = activates(fault, control, wdata, read_test_mode());
      #(SHIFT_PERIOD * 0.1);
      clk = 1'b0;
      tck = 1'b0;
      if (found) begin
        return;
      end
    end
  endtask

  int closed_total = 0;
  int open_total = 0;

  task automatic fault_free_run(input int seed, ref run_t run);
    outcome_t outcome;
    make_pattern(seed);
    load_pattern();
    capture_and_unload(run, -1, 1'bx);
    outcome = check_run(run, $sformatf("seed %0d", seed), 1'b1);
    $display("fault-free run with seed %0d: %0d mismatches", seed, outcome.errors);
    $display("  gated flops %0d open and %0d closed, %0d ungated", outcome.open, outcome.closed,
             outcome.ungated);
    closed_total += outcome.closed;
    open_total += outcome.open;
    if (outcome.errors != 0) begin
      fail($sformatf("the fault-free response of seed %0d does not match its prediction", seed));
    end
  endtask

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // SEQUENCE
  run_t shared;
  run_t own;
  run_t faulty;

  initial begin
    bit found;
    int shared_seed;
    realtime started;

    clk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    idle_inputs(1'b0);
    started = $realtime;

    // Test mode through the TAP, which then rests in Run-Test/Idle
    tap_reset();
    tap_instruction(IR_SCAN_MODE);
    tms = 1'b0;
    scan_en = 1'b1;

    // Fault-free run with every collar enabled
    find_pattern(-1, shared_seed, found);
    if (!found) begin
      fail($sformatf("no seed from %0d to %0d enables every collar", SEED, SEED + SEED_TRIES - 1));
    end else begin
      fault_free_run(shared_seed, shared);
    end

    // Faults
    $display("%s  %s  %s  stuck  seed  differing  elsewhere  closed  result", padded("collar", 48),
             padded("input", 8), padded("net", 9));
    for (int fault = 0; fault < FAULTS; fault++) begin
      int collar;
      int bit_number;
      int seed;
      outcome_t outcome;
      int differing;
      int elsewhere;
      logic driven;
      logic stuck;
      bit seen;
      collar = FAULT_COLLAR[fault];
      bit_number = FAULT_BIT[fault];

      if (found && activates(fault, shared.control, shared.wdata, shared.test_mode)) begin
        seed = shared_seed;
        own = shared;
      end else begin
        find_pattern(fault, seed, seen);
        if (!seen) begin
          fail($sformatf("no seed from %0d to %0d activates fault %0d on %s of %s", SEED,
                         SEED + SEED_TRIES - 1, fault, CONTROL_NAME[collar][bit_number],
                         COLLAR_NAME[collar]));
          continue;
        end
        fault_free_run(seed, own);
      end

      driven = own.sites[fault];
      stuck = !driven;
      make_pattern(seed);
      load_pattern();
      capture_and_unload(faulty, fault, stuck);
      outcome = check_run(faulty, $sformatf("fault %0d", fault), 1'b0);
      differing = bypass_differences(faulty, own, collar, elsewhere);
      seen = !$isunknown(driven) && outcome.errors == 0 && differing > 0
          && faulty.sites[fault] === stuck;
      $display("%s  %s  %s  %5s  %4d  %9d  %9d  %6d  %s", padded(COLLAR_NAME[collar], 48),
               padded(CONTROL_NAME[collar][bit_number], 8), padded(FAULT_NET[fault], 9),
               $sformatf("%b", stuck), seed, differing, elsewhere, outcome.closed,
               seen ? {"seen, ", FAULT_WHERE[fault]} : {"FAIL, ", FAULT_WHERE[fault]});
      if (!seen) begin
        fail($sformatf("fault %0d on %s of %s is not seen at its bypass register", fault,
                       CONTROL_NAME[collar][bit_number], COLLAR_NAME[collar]));
      end
    end

    // Summary
    // Without a closed gate in some fault-free capture the hold prediction was never tried
    $display("gated flops in all fault-free runs: %0d open, %0d closed", open_total, closed_total);
    if (GATES > 0 && (closed_total == 0 || open_total == 0)) begin
      fail("no fault-free capture had both an open and a closed clock gate");
    end
    $display("%0.1f us simulated", ($realtime - started) / 1000.0);
    if (failures != 0) begin
      fail("gate capture: FAIL");
    end else begin
      $display("gate capture: PASS");
    end
    $finish;
  end

endmodule
