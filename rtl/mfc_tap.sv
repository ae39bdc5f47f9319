// IEEE 1149.1 test access port with scan-mode and MBIST registers.
module mfc_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       test_mode,
  output logic       tap_reset,     // TAP in reset, a level for the clk domain
  output logic       mbist_run,     // held level for the clk domain
  input  logic       mbist_done,    // from the clk domain
  input  logic [9:0] mbist_status   // from the clk domain, held while done
);

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SCAN_MODE = 4'b1000;
  localparam logic [3:0] MBIST_CTRL = 4'b1001;
  localparam logic [3:0] MBIST_STATUS = 4'b1010;

  localparam logic [31:0] IDCODE_VALUE = 32'h4D46_4301;

  logic capture_dr;
  logic shift_dr;
  logic update_dr;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;

  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic        bypass;
  logic [31:0] idcode_shift;
  logic        run_shift;
  logic [10:0] status_shift;
  logic        done_tck;
  logic        dr_out;

  // CONTROLLER
  mfc_tap_controller u_controller (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .test_logic_reset(tap_reset),
    .capture_dr      (capture_dr),
    .shift_dr        (shift_dr),
    .update_dr       (update_dr),
    .capture_ir      (capture_ir),
    .shift_ir        (shift_ir),
    .update_ir       (update_ir)
  );

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (capture_ir) begin
      ir_shift <= 4'b0001;
    end else if (shift_ir) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (tap_reset) begin
      instruction <= IDCODE;
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  // TEST MODE
  // Test mode is a flop of its own, loaded with the decode of the new instruction at the same
  // falling edge as the instruction register, so the level that enters the clk domain without a
  // synchronizer changes only when SCAN_MODE is entered or left, and without glitches.
  logic scan_mode;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
    end else if (tap_reset) begin
      scan_mode <= 1'b0;
    end else if (update_ir) begin
      scan_mode <= (ir_shift == SCAN_MODE);
    end
  end

  // Kit buffer so that the test modes' case analysis has one leaf pin to name
  BUFx2_ASAP7_75t_R u_test_mode_buffer (
    .A(scan_mode),
    .Y(test_mode)
  );

  // BYPASS AND IDCODE
  always_ff @(posedge tck) begin
    if (capture_dr) begin
      bypass <= 1'b0;
    end else if (shift_dr) begin
      bypass <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (instruction == IDCODE) begin
      if (capture_dr) begin
        idcode_shift <= IDCODE_VALUE;
      end else if (shift_dr) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
    end
  end

  // MBIST RUN
  always_ff @(posedge tck) begin
    if (instruction == MBIST_CTRL) begin
      if (capture_dr) begin
        run_shift <= mbist_run;
      end else if (shift_dr) begin
        run_shift <= tdi;
      end
    end
  end

  always_ff @(negedge tck) begin
    if (tap_reset) begin
      mbist_run <= 1'b0;
    end else if (update_dr && instruction == MBIST_CTRL) begin
      mbist_run <= run_shift;
    end
  end

  // MBIST STATUS
  // The status is held while done is high, so it is read without a
  // synchronizer once the synchronized done has been seen.
  mfc_sync2 #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(tck),
    .d  (mbist_done),
    .q  (done_tck)
  );

  always_ff @(posedge tck) begin
    if (instruction == MBIST_STATUS) begin
      if (capture_dr) begin
        status_shift <= {mbist_status & {10{done_tck}}, done_tck};
      end else if (shift_dr) begin
        status_shift <= {tdi, status_shift[10:1]};
      end
    end
  end

  // TDO
  always_comb begin
    case (instruction)
      IDCODE:       dr_out = idcode_shift[0];
      MBIST_CTRL:   dr_out = run_shift;
      MBIST_STATUS: dr_out = status_shift[0];
      default:      dr_out = bypass;
    endcase
  end

  always_ff @(negedge tck) begin
    if (shift_ir) begin
      tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
