// March C- engine for the ten SRAM macros.
module mfc_mbist (
  input  logic                clk,
  input  logic                run,        // TAP run bit, tck domain
  input  logic                tap_reset,  // TAP reset level, tck domain
  input  logic [9:0]          fail,       // sticky flags of the collars
  output mfc_pkg::bist_cmd_t  bist,
  output logic                hold,       // functional logic held in reset
  output logic                done,
  output logic [9:0]          status
);

  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_CYCLES = 8;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED
  } engine_state_t;

  logic          run_sync;
  logic          reset_sync;
  logic          run_previous;
  logic          start;
  engine_state_t state;
  logic [7:0]    count;
  logic [2:0]    element;
  logic          second_op;    // write half of a read-write element
  logic          two_ops;
  logic          descending;
  logic          read_pattern;
  logic          write_pattern;
  logic          op_write;
  logic          last_op;
  logic [2:0]    release_delay;

  // TAP LEVELS
  mfc_sync2 #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d  ({run, tap_reset}),
    .q  ({run_sync, reset_sync})
  );

  // MARCH C- ELEMENTS
  always_comb begin
    case (element)
      3'd0: begin
        two_ops = 1'b0;
        descending = 1'b0;
        read_pattern = 1'b0;
        write_pattern = 1'b0;
      end
      3'd1: begin
        two_ops = 1'b1;
        descending = 1'b0;
        read_pattern = 1'b0;
        write_pattern = 1'b1;
      end
      3'd2: begin
        two_ops = 1'b1;
        descending = 1'b0;
        read_pattern = 1'b1;
        write_pattern = 1'b0;
      end
      3'd3: begin
        two_ops = 1'b1;
        descending = 1'b1;
        read_pattern = 1'b0;
        write_pattern = 1'b1;
      end
      3'd4: begin
        two_ops = 1'b1;
        descending = 1'b1;
        read_pattern = 1'b1;
        write_pattern = 1'b0;
      end
      default: begin
        two_ops = 1'b0;
        descending = 1'b0;
        read_pattern = 1'b0;
        write_pattern = 1'b0;
      end
    endcase
  end

  // The first element only writes and the last only reads
  assign op_write = two_ops ? second_op : (element == 3'd0);
  assign last_op = !two_ops || second_op;

  // SEQUENCE
  assign start = (state == IDLE) && run_sync && !run_previous && !reset_sync;

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      state <= IDLE;
      run_previous <= 1'b1;
      count <= 8'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      bist <= '0;
      done <= 1'b0;
      status <= '0;
    end else begin
      run_previous <= run_sync;
      bist.valid <= 1'b0;
      bist.clear <= 1'b0;

      if (state != IDLE && !run_sync) begin
        state <= IDLE;
        bist.en <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= SETTLE;
              count <= 8'd0;
              done <= 1'b0;
              status <= '0;
            end
          end

          SETTLE: begin
            count <= count + 8'd1;
            if (count == 8'(SETTLE_CYCLES - 1)) begin
              state <= CLEAR;
              bist.en <= 1'b1;
              bist.clear <= 1'b1;
            end
          end

          CLEAR: begin
            state <= MARCH;
            count <= 8'd0;
            element <= 3'd0;
            second_op <= 1'b0;
          end

          MARCH: begin
            bist.valid <= 1'b1;
            bist.write <= op_write;
            bist.addr <= descending ? ~count : count;
            bist.pattern <= op_write ? write_pattern : read_pattern;
            if (last_op) begin
              second_op <= 1'b0;
              count <= count + 8'd1;
              if (count == 8'hFF) begin
                element <= element + 3'd1;
                if (element == 3'(LAST_ELEMENT)) begin
                  state <= DRAIN;
                end
              end
            end else begin
              second_op <= 1'b1;
            end
          end

          // The last reads reach the fail flags four cycles after they leave
          DRAIN: begin
            count <= count + 8'd1;
            if (count == 8'(DRAIN_CYCLES - 1)) begin
              state <= FINISHED;
              done <= 1'b1;
              status <= fail;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // FUNCTIONAL HOLD
  // The hold outlasts the engine by four cycles, so the collars are back on
  // the functional ports before the functional logic leaves reset. These
  // flops have no reset because the TAP reset must not cut the hold short,
  // and they clear while the engine is idle.
  always_ff @(posedge clk) begin
    release_delay <= {release_delay[1:0], state != IDLE};
    hold <= start || (state != IDLE) || (|release_delay);
  end

  // CHECKS
  // The engine's flops have no power-up value, so the check starts with the
  // first TAP reset that reaches the engine. The flag has an initial value
  // only because it serves the assertion alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && bist.en) begin
      assert (hold);
    end
  end

endmodule
