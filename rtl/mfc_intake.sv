// Command port and proxy command into the queue, one enqueue a cycle.
module mfc_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // proxy command
  input  logic         proxy_valid,
  input  logic [127:0] proxy_data,
  output logic         proxy_take,

  // slot allocation
  input  logic         allocate_ready,
  input  logic [5:0]   allocate_slot,
  output logic         allocate_take,
  input  logic [6:0]   free_count,

  // enqueue register
  output logic         enqueue_valid,
  output logic [5:0]   enqueue_slot,
  output logic [127:0] enqueue_data,

  // groups of the commands held here
  output logic [31:0]  busy_groups
);

  // EDGE REGISTERS
  logic         port_valid;
  logic         port_ready;  // cmd_ready as seen at the same edge
  logic [127:0] port_data;
  logic         accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= cmd_valid;
      port_ready <= cmd_ready;
    end
    port_data <= cmd_data;
  end

  assign accepted = port_valid && port_ready;

  // COMMAND BUFFER
  // Two entries behind the edge register. cmd_ready is a register, so it is lowered while the buffer and the
  // command that may arrive at the next edge could not both be kept.
  /* verilator lint_off MULTIDRIVEN */
  logic [0:1][127:0] buffer;     // a gated clock per entry
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]   buffer_count;
  logic         command_valid;
  logic [127:0] command_data;

  assign command_valid = buffer_count != 2'd0 || accepted;
  assign command_data = buffer_count != 2'd0 ? buffer[0] : port_data;

  // ARBITRATION
  // Round robin between the two sources when both wait, the earlier enqueue being the older command.
  // Every command that the port has taken owns a free queue slot, so the proxy command may only take a
  // slot beyond those. A taken command therefore waits at most one cycle for the proxy, and the buffer
  // is empty again before a later proxy command can be written, so no proxy command passes a command
  // that the port took before the end of its write.
  logic       proxy_turn;
  logic       command_take;
  logic       take;
  logic [2:0] port_held;
  logic       proxy_room;

  assign port_held = {1'b0, buffer_count} + {2'd0, accepted} + {2'd0, cmd_ready};
  assign proxy_room = free_count > {4'd0, port_held};

  always_comb begin
    if (command_valid && proxy_valid && proxy_room) begin
      proxy_take = allocate_ready && proxy_turn;
      command_take = allocate_ready && !proxy_turn;
    end else begin
      proxy_take = allocate_ready && proxy_valid && proxy_room;
      command_take = allocate_ready && command_valid;
    end
  end

  assign take = proxy_take || command_take;
  assign allocate_take = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      proxy_turn <= 1'b0;
    end else if (take) begin
      proxy_turn <= command_take;
    end
  end

  // BUFFER UPDATE
  logic       pop;
  logic       push;
  logic [1:0] kept;
  logic [1:0] buffer_count_next;
  logic [1:0] buffer_load;
  logic [1:0] buffer_clk;

  assign pop = command_take && buffer_count != 2'd0;
  assign push = accepted && !(command_take && buffer_count == 2'd0);
  assign kept = buffer_count - {1'b0, pop};
  assign buffer_count_next = kept + {1'b0, push};

  assign buffer_load[0] = pop || (push && !kept[0]);
  assign buffer_load[1] = push && kept[0];

  for (genvar e = 0; e < 2; e++) begin : buffer_entry
    mfc_clock_gate u_buffer_gate (
      .clk        (clk),
      .enable     (buffer_load[e]),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk[e])
    );
  end

  // A push into entry 0 wins over the shift from entry 1
  always_ff @(posedge buffer_clk[0]) begin
    if (push && !kept[0]) begin
      buffer[0] <= port_data;
    end else begin
      buffer[0] <= buffer[1];
    end
  end

  always_ff @(posedge buffer_clk[1]) begin
    buffer[1] <= port_data;
  end

  // cmd_ready rises only when a slot is left for the next command after those held here, the one that
  // may be taken at this edge and a waiting proxy command.
  logic [2:0] claims_next;
  logic [6:0] free_next;

  assign claims_next = {1'b0, buffer_count_next} + {2'd0, cmd_ready} + {2'd0, proxy_valid && !proxy_take};
  assign free_next = free_count - {6'd0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      cmd_ready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      cmd_ready <= ({1'b0, buffer_count_next} + {2'd0, cmd_ready}) < 3'd2 && free_next > {4'd0, claims_next};
    end
  end

  // ENQUEUE REGISTER
  logic enqueue_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      enqueue_valid <= 1'b0;
    end else begin
      enqueue_valid <= take;
    end
  end

  mfc_clock_gate u_enqueue_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (enqueue_clk)
  );

  always_ff @(posedge enqueue_clk) begin
    enqueue_slot <= allocate_slot;
    enqueue_data <= proxy_take ? proxy_data : command_data;
  end

  // BUSY GROUPS
  always_comb begin
    busy_groups = '0;
    if (accepted) begin
      busy_groups[port_data[8:4]] = 1'b1;
    end
    if (buffer_count != 2'd0) begin
      busy_groups[buffer[0][8:4]] = 1'b1;
    end
    if (buffer_count == 2'd2) begin
      busy_groups[buffer[1][8:4]] = 1'b1;
    end
    if (enqueue_valid) begin
      busy_groups[enqueue_data[8:4]] = 1'b1;
    end
  end

  // CHECKS
  // The checks wait for the first reset, because the flops power up unknown. The
  // flag has an initial value only because it serves the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && !rst) begin
      assert (!push || kept != 2'd2);
      assert (!(proxy_take && command_take));
    end
  end

endmodule
