// Triangle fill path

module elda_fill_path
  import elda_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(FILL_BUFFER_DEPTH),
  localparam int POINTER_BITS = INDEX_BITS + 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // fill port at the north pins
  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [10:0]                fill_addr,
  input  logic [127:0]               fill_data,

  // write side at the macros
  output logic                       write_valid,
  output logic [SLOT_BITS-1:0]       write_slot,
  output logic [1:0]                 write_word,
  output logic [127:0]               write_data,
  input  logic                       write_taken,

  // beat counts for command ordering
  output logic [POINTER_BITS-1:0]    entered_next,
  output logic [POINTER_BITS-1:0]    written,

  // status
  output logic [POINTER_BITS-1:0]    level,
  output logic                       busy
);

  logic                       valid_seen;
  logic                       ready_seen;
  logic                       pin_clk;
  logic                       repeat_clk;
  logic [POINTER_BITS-1:0]    credits;
  logic [POINTER_BITS-1:0]    credits_kept;
  logic                       ready_next;
  logic                       pin_valid;
  logic [10:0]                pin_addr;
  logic [127:0]               pin_data;
  logic                       repeat_valid;
  logic [10:0]                repeat_addr;
  logic [127:0]               repeat_data;
  logic                       credit_return;
  logic                       credit_repeat;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic [10:0]                entry_addr [FILL_BUFFER_DEPTH];
  logic [127:0]               entry_data [FILL_BUFFER_DEPTH];

  // Capture the pins with no logic in front. A beat was taken at the last
  // edge when the registered valid meets the registered ready. The pin
  // register loads whenever fill_valid is high, which is safe because a taken
  // beat always moves on to the repeater at the next edge.
  always_ff @(posedge clk) begin
    valid_seen <= fill_valid;
    ready_seen <= fill_ready;
  end

  assign pin_valid = valid_seen & ready_seen;

  elda_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .test_mode (test_mode),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_addr <= fill_addr;
    pin_data <= fill_data;
  end

  // Keep one credit per buffer entry at the north pins. A beat holds its
  // credit from acceptance until the buffer writes it into a macro. The
  // count learns of a beat one cycle after it is taken, and the next ready
  // assumes that the current cycle takes one whenever fill_ready is high.
  assign credits_kept = credits + POINTER_BITS'(credit_repeat) - POINTER_BITS'(pin_valid);
  assign ready_next = credits_kept > POINTER_BITS'(fill_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= POINTER_BITS'(FILL_BUFFER_DEPTH);
      fill_ready <= 1'b0;
    end else begin
      credits <= credits_kept;
      fill_ready <= ready_next;
    end
  end

  // repeater stage, beats south and credits north
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_valid <= 1'b0;
      credit_repeat <= 1'b0;
    end else begin
      repeat_valid <= pin_valid;
      credit_repeat <= credit_return;
    end
  end

  elda_clock_gate u_repeat_gate (
    .clk       (clk),
    .enable    (pin_valid),
    .test_mode (test_mode),
    .gated_clk (repeat_clk)
  );

  always_ff @(posedge repeat_clk) begin
    repeat_addr <= pin_addr;
    repeat_data <= pin_data;
  end

  // write buffer at the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
    end else begin
      if (repeat_valid)
        write_pointer <= write_pointer + 1'b1;
      if (write_taken)
        read_pointer <= read_pointer + 1'b1;
      credit_return <= write_taken;
    end
  end

  for (genvar entry = 0; entry < FILL_BUFFER_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [10:0]  stored_addr;
    logic [127:0] stored_data;

    elda_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (repeat_valid && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_addr <= repeat_addr;
      stored_data <= repeat_data;
    end

    assign entry_addr[entry] = stored_addr;
    assign entry_data[entry] = stored_data;
  end

  assign level = write_pointer - read_pointer;
  assign write_valid = level != '0;
  assign write_slot = entry_addr[read_pointer[INDEX_BITS-1:0]][10:2];
  assign write_word = entry_addr[read_pointer[INDEX_BITS-1:0]][1:0];
  assign write_data = entry_data[read_pointer[INDEX_BITS-1:0]];

  // The buffer pointers count beats into the buffer and into the macros.
  // Both wrap, and the command queue compares them only for equality.
  assign entered_next = write_pointer + POINTER_BITS'(repeat_valid);
  assign written = read_pointer;

  assign busy = pin_valid | repeat_valid | write_valid;

endmodule
