// Leaf command queue

module elda_cmd_queue
  import elda_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(CMD_DEPTH),
  localparam int POINTER_BITS = INDEX_BITS + 1,
  localparam int FILL_COUNT_BITS = $clog2(FILL_BUFFER_DEPTH) + 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // command port
  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic [21:0]                cmd_data,

  // fill beat counts from the fill path
  input  logic [FILL_COUNT_BITS-1:0] fill_entered_next,
  input  logic [FILL_COUNT_BITS-1:0] fill_written,

  // ray intake side
  input  logic                       ray_advance,
  output logic                       ray_command_valid,
  output logic                       ray_command_more,
  output logic [3:0]                 ray_command_count,

  // dispatcher side
  input  logic                       head_pop,
  output logic                       head_valid,
  output logic                       head_fill_done,
  output logic [8:0]                 head_first_slot,
  output logic [8:0]                 head_triangle_count,
  output logic [3:0]                 head_ray_count,

  // status
  output logic [3:0]                 level,
  output logic                       empty
);

  logic                       valid_seen;
  logic                       ready_seen;
  logic                       pin_clk;
  logic                       pin_valid;
  logic [21:0]                pin_data;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    ray_pointer;
  logic [POINTER_BITS-1:0]    ray_pointer_now;
  logic [POINTER_BITS-1:0]    head_pointer;
  logic [POINTER_BITS-1:0]    ray_waiting;
  logic [4:0]                 held_next;
  logic                       ready_next;
  logic                       snapshot_pending;
  logic [INDEX_BITS-1:0]      snapshot_index;
  logic [21:0]                entry_data [CMD_DEPTH];
  logic [FILL_COUNT_BITS-1:0] entry_snapshot [CMD_DEPTH];
  logic [CMD_DEPTH-1:0]       entry_fill_done;
  logic                       head_fill_meets;

  // Capture the pins with no logic in front. A command was taken at the
  // last edge when the registered valid meets the registered ready. The pin
  // register loads whenever cmd_valid is high, which is safe because a taken
  // command always moves into its entry at the next edge.
  always_ff @(posedge clk) begin
    valid_seen <= cmd_valid;
    ready_seen <= cmd_ready;
  end

  assign pin_valid = valid_seen & ready_seen;

  elda_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (cmd_valid),
    .test_mode (test_mode),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= cmd_data;
  end

  // Hold at most CMD_DEPTH commands, the pin register included. The next
  // ready assumes that the current cycle takes a command whenever cmd_ready
  // is high.
  assign level = write_pointer - head_pointer;
  assign held_next = 5'(level) + 5'(pin_valid) - 5'(head_pop) + 5'(cmd_ready);
  assign ready_next = held_next < 5'(CMD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= ready_next;
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      ray_pointer <= '0;
      head_pointer <= '0;
    end else begin
      if (pin_valid)
        write_pointer <= write_pointer + 1'b1;
      ray_pointer <= ray_pointer_now;
      if (head_pop)
        head_pointer <= head_pointer + 1'b1;
    end
  end

  for (genvar entry = 0; entry < CMD_DEPTH; entry++) begin : g_data
    logic        entry_clk;
    logic [21:0] stored_data;

    elda_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pin_valid && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= pin_data;
    end

    assign entry_data[entry] = stored_data;
  end

  // Fill ordering. A beat accepted at the same edge as the command sits in
  // the fill repeater one cycle after the push, so the snapshot is taken
  // then from the buffer's entry count including that repeater beat. The
  // snapshot therefore covers every beat accepted at or before the command's
  // edge. Written beats trail entered ones by at most the buffer depth and
  // count up by one, so the written count meets the snapshot exactly once.
  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_pending <= 1'b0;
    else
      snapshot_pending <= pin_valid;
  end

  always_ff @(posedge clk) begin
    if (pin_valid)
      snapshot_index <= write_pointer[INDEX_BITS-1:0];
  end

  for (genvar entry = 0; entry < CMD_DEPTH; entry++) begin : g_snapshot
    always_ff @(posedge clk) begin
      if (snapshot_pending && snapshot_index == INDEX_BITS'(entry)) begin
        entry_snapshot[entry] <= fill_entered_next;
        entry_fill_done[entry] <= 1'b0;
      end else if (pin_valid && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)) begin
        entry_fill_done[entry] <= 1'b0;
      end else if (entry_snapshot[entry] == fill_written) begin
        entry_fill_done[entry] <= 1'b1;
      end
    end
  end

  // Show the ray intake the command after an advance in the same cycle,
  // because the intake reports a finished command one cycle after its last
  // ray was taken.
  assign ray_pointer_now = ray_pointer + POINTER_BITS'(ray_advance);
  assign ray_waiting = write_pointer - ray_pointer_now;
  assign ray_command_valid = ray_waiting != '0;
  assign ray_command_more = ray_waiting > POINTER_BITS'(1);
  assign ray_command_count = entry_data[ray_pointer_now[INDEX_BITS-1:0]][21:18];

  // Let the dispatcher see a snapshot met in the deciding cycle. The head is
  // never the entry whose snapshot is still pending, because its rays take
  // longer than that to load.
  assign head_fill_meets = entry_snapshot[head_pointer[INDEX_BITS-1:0]] == fill_written
                         && !(snapshot_pending && snapshot_index == head_pointer[INDEX_BITS-1:0]);

  // dispatcher view
  assign head_valid = level != '0;
  assign head_fill_done = entry_fill_done[head_pointer[INDEX_BITS-1:0]] || head_fill_meets;
  assign head_first_slot = entry_data[head_pointer[INDEX_BITS-1:0]][8:0];
  assign head_triangle_count = entry_data[head_pointer[INDEX_BITS-1:0]][17:9];
  assign head_ray_count = entry_data[head_pointer[INDEX_BITS-1:0]][21:18];

  assign empty = !pin_valid && !head_valid;

endmodule
