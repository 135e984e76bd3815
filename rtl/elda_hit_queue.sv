// Hit port output queue

module elda_hit_queue
  import elda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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

  output logic [2:0]             level
);

  // The head register drives the pins and the rest of the entries sit in a
  // ring behind it, so hit_ready only reaches the head and the pointers.
  localparam int STORE_DEPTH = HIT_QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int RESULT_BITS = RAY_ID_BITS + 1 + 4 * 32;

  logic [STORE_DEPTH-1:0][RESULT_BITS-1:0] store;
  logic [POINTER_BITS-1:0]                 write_pointer;
  logic [POINTER_BITS-1:0]                 read_pointer;
  logic [2:0]                              stored;
  logic                                    push;
  logic                                    load_head;

  assign in_ready = stored < 3'(STORE_DEPTH);
  assign push = in_valid && in_ready;
  assign load_head = (stored != '0) && (!hit_valid || hit_ready);

  // write the ring
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= {in_ray_id, in_found, in_tri_id, in_t, in_u, in_v};
    end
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
      if (load_head) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + 3'(push) - 3'(load_head);
    end
  end

  // load the head register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (load_head) begin
      hit_valid <= 1'b1;
    end else if (hit_ready) begin
      hit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      {hit_ray_id, hit_found, hit_tri_id, hit_t, hit_u, hit_v} <= store[read_pointer];
    end
  end

  assign level = stored + 3'(hit_valid);

endmodule
