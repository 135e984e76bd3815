// Hit port output queue

module elda_hit_queue
  import elda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [RAY_ID_BITS-1:0] in_ray_id,
  input  logic                   in_found,
  input  logic [31:0]            in_tri_id,
  input  logic [31:0]            in_t,
  input  logic [31:0]            in_u,
  input  logic [31:0]            in_v,

  output logic                   hit_valid,
  input  logic                   hit_ready,
  output logic [RAY_ID_BITS-1:0] hit_ray_id,
  output logic                   hit_found,
  output logic [31:0]            hit_tri_id,
  output logic [31:0]            hit_t,
  output logic [31:0]            hit_u,
  output logic [31:0]            hit_v,

  output logic                   delivered_hit,
  output logic [2:0]             level
);

  // The head register drives the pins and the other entries sit in a ring
  // behind it. hit_ready only opens the head's clock gate, decides the head's
  // valid flag and is registered. The ring learns of a head load one cycle
  // later, from registered copies, so its pointers never see the pin.
  localparam int STORE_DEPTH = HIT_QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);
  localparam int RESULT_BITS = RAY_ID_BITS + 1 + 4 * 32;

  logic [STORE_DEPTH-1:0][RESULT_BITS-1:0] store;
  logic [POINTER_BITS-1:0]                 write_pointer;
  logic [POINTER_BITS-1:0]                 read_pointer;
  logic [POINTER_BITS-1:0]                 read_pointer_now;
  logic [COUNT_BITS-1:0]                   stored;
  logic [COUNT_BITS-1:0]                   stored_now;
  logic                                    push;
  logic                                    candidate_valid;
  logic                                    head_load;
  logic                                    head_clk;
  logic                                    ready_seen;
  logic                                    offered_seen;
  logic                                    found_seen;
  logic                                    candidate_seen;
  logic                                    popped;

  // Apply the head load of the last edge to the ring view
  assign popped = candidate_seen & (ready_seen | !offered_seen);
  assign read_pointer_now = !popped ? read_pointer
                          : (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0
                          : read_pointer + 1'b1;
  assign stored_now = stored - COUNT_BITS'(popped);
  assign candidate_valid = stored_now != '0;

  assign in_ready = stored_now != COUNT_BITS'(STORE_DEPTH);
  assign push = in_valid & in_ready;

  // write the ring
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [RESULT_BITS-1:0] stored_result;

    elda_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push && write_pointer == POINTER_BITS'(entry)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_result <= {in_ray_id, in_found, in_tri_id, in_t, in_u, in_v};
    end

    assign store[entry] = stored_result;
  end

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= read_pointer_now;
      stored <= stored_now + COUNT_BITS'(push);
    end
  end

  // Keep the head's valid flag on the ungated clock. It stays set while the
  // result waits and takes the candidate's state once the head is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= candidate_valid | (hit_valid & !hit_ready);
    end
  end

  // Load the head through its clock gate, so that hit_ready drives one gate
  // and not a select of every head bit. The gate is open in reset as well,
  // because hit_valid is then 0.
  assign head_load = hit_ready | !hit_valid;

  elda_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {hit_ray_id, hit_found, hit_tri_id, hit_t, hit_u, hit_v} <= store[read_pointer_now];
  end

  // register the port state for the ring and the counters
  always_ff @(posedge clk) begin
    ready_seen <= hit_ready;
    found_seen <= hit_found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_seen <= 1'b0;
      candidate_seen <= 1'b0;
    end else begin
      offered_seen <= hit_valid;
      candidate_seen <= candidate_valid;
    end
  end

  assign delivered_hit = offered_seen & ready_seen & found_seen;
  assign level = 3'(stored_now) + 3'(hit_valid);

endmodule
