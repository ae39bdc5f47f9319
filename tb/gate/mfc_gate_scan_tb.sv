`timescale 1ns/1ps

module mfc_gate_scan_tb;

  `include "mfc_gate_bench.svh"
  `include "mfc_gate_tap.svh"
  `include "scan_chains.svh"

  // clk and tck from one source in shift
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int REPORTED_MISMATCHES = 3;

  // PATTERN
  // Each chain first takes 0011 repeated, offset by its index, and then a single one among
  // zeros at a cycle of its own. A stuck or bridged bit breaks the first part, and the
  // single one gives the exact length. The run lasts long enough for a chain of twice the
  // longest length to deliver its one.
  int longest;
  int fill_cycles;
  int walk_start;
  int total_cycles;

  function automatic logic stimulus(int chain, int cycle);
    if (cycle < fill_cycles) begin
      return logic'(((cycle + chain) >> 1) & 1);
    end
    return logic'(cycle == walk_start + chain);
  endfunction

  // RESULTS
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int arrival [CHAINS];

  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int launched;
      logic seen;
      logic expected;
      launched = cycle - CHAIN_LENGTH[chain] + 1;
      seen = scan_out[chain] ^ CHAIN_INVERTS[chain];
      if (arrival[chain] < 0 && cycle >= walk_start + chain && seen === 1'b1) begin
        arrival[chain] = cycle - (walk_start + chain) + 1;
      end
      if (launched < 0) begin
        continue;
      end
      expected = stimulus(chain, launched);
      if ($isunknown(scan_out[chain])) begin
        unknowns[chain]++;
      end
      if (seen !== expected) begin
        if (mismatches[chain] < REPORTED_MISMATCHES) begin
          $display("chain %0d: shift %0d gives %b at scan_out, expected %b", chain, cycle + 1,
                   scan_out[chain], expected ^ CHAIN_INVERTS[chain]);
        end
        mismatches[chain]++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    bit passed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      arrival[chain] = -1;
    end
    fill_cycles = longest + 64;
    walk_start = fill_cycles + longest + 8;
    total_cycles = walk_start + CHAINS + 2 * longest;

    clk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    idle_inputs(1'b0);

    if (CHAINS != $bits(scan_in)) begin
      fail($sformatf("the chain list has %0d chains and the block %0d scan inputs", CHAINS,
                     $bits(scan_in)));
    end

    // Test mode through the TAP, which then rests in Run-Test/Idle
    tap_reset();
    tap_instruction(IR_SCAN_MODE);
    tms = 1'b0;
    scan_en = 1'b1;

    // Shift
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      tck = 1'b1;
      #(SHIFT_PERIOD * 0.4);
      check_outputs(cycle);
      #(SHIFT_PERIOD * 0.1);
      clk = 1'b0;
      tck = 1'b0;
    end

    // Summary
    passed = failures == 0;
    $display("chain  length  inverts  measured  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && unknowns[chain] == 0 && arrival[chain] == CHAIN_LENGTH[chain];
      passed &= good;
      $display("%5d  %6d  %7d  %8s  %10d  %7d  %s", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain],
               arrival[chain] < 0 ? "none" : $sformatf("%0d", arrival[chain]), mismatches[chain],
               unknowns[chain], good ? "pass" : "FAIL");
    end
    $display("%0d shifts at %0.1f ns", total_cycles, SHIFT_PERIOD);
    if (!passed) begin
      fail("gate scan: FAIL");
    end else begin
      $display("gate scan: PASS");
    end
    $finish;
  end

endmodule
