// Result queue against its survivor copy

// The queue alone, with both copies on the same inputs. A pop comes only
// with a valid head, as the hop gives it. With SURVIVOR_FOUR_HELD the
// occupancy may reach the depth, else it stays below it.
module survivor_result_queue
  import elda_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   push,
  input logic [RAY_ID_BITS-1:0] push_ray_id,
  input logic                   push_found,
  input logic [31:0]            push_triangle_id,
  input logic [31:0]            push_t,
  input logic [31:0]            push_u,
  input logic [31:0]            push_v,
  input logic                   pop
);

  localparam int ENTRY_BITS = RAY_ID_BITS + 1 + 4 * 32;

  logic [ENTRY_BITS-1:0] head_design;
  logic [ENTRY_BITS-1:0] head_survivor;
  logic valid_design;
  logic valid_survivor;
  logic [2:0] held;
  logic reset_seen = 1'b0;

  elda_result_queue u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .push             (push),
    .push_ray_id      (push_ray_id),
    .push_found       (push_found),
    .push_triangle_id (push_triangle_id),
    .push_t           (push_t),
    .push_u           (push_u),
    .push_v           (push_v),
    .head_valid       (valid_design),
    .pop              (pop),
    .head_ray_id      (head_design[ENTRY_BITS-1 -: RAY_ID_BITS]),
    .head_found       (head_design[128]),
    .head_triangle_id (head_design[127:96]),
    .head_t           (head_design[95:64]),
    .head_u           (head_design[63:32]),
    .head_v           (head_design[31:0])
  );

  elda_result_queue_survivor #(.SURVIVOR(1'b1)) u_survivor (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .push             (push),
    .push_ray_id      (push_ray_id),
    .push_found       (push_found),
    .push_triangle_id (push_triangle_id),
    .push_t           (push_t),
    .push_u           (push_u),
    .push_v           (push_v),
    .head_valid       (valid_survivor),
    .pop              (pop),
    .head_ray_id      (head_survivor[ENTRY_BITS-1 -: RAY_ID_BITS]),
    .head_found       (head_survivor[128]),
    .head_triangle_id (head_survivor[127:96]),
    .head_t           (head_survivor[95:64]),
    .head_u           (head_survivor[63:32]),
    .head_v           (head_survivor[31:0])
  );

  // count results held, from the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + 3'(push) - 3'(pop);
    end
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    assume (!pop || valid_design);
`ifndef SURVIVOR_FOUR_HELD
    assume (held < 3'(RESULT_DEPTH));
`endif
  end

  // The copies load every entry in reset, so they agree from the first
  // reset on.
  always_comb begin
    if (reset_seen) begin
      assert (valid_survivor == valid_design);
      assert (head_survivor == head_design);
      assert (u_survivor.count == u_design.count);
      assert (u_survivor.read_pointer == u_design.read_pointer);
      assert (u_survivor.write_pointer == u_design.write_pointer);
      assert (u_design.count == held);
      for (int index = 0; index < RESULT_DEPTH; index++) begin
        assert (u_survivor.entry[index] == u_design.entry[index]);
      end
    end
    cover (reset_seen && held == 3'(RESULT_DEPTH - 1) && push && pop);
  end

endmodule

// The queue and the hop of a tile at the north end of its column, where the
// top ties the chain input off. The environment keeps at most RESULT_DEPTH
// of the tile's results between their push and their leaving the hop, which
// the dispatcher's count of results in flight gives.
module survivor_chain_end
  import elda_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [3:0]             tile_index,
  input logic                   push,
  input logic [RAY_ID_BITS-1:0] push_ray_id,
  input logic                   push_found,
  input logic [31:0]            push_triangle_id,
  input logic [31:0]            push_t,
  input logic [31:0]            push_u,
  input logic [31:0]            push_v,
  input logic                   result_out_ready
);

  localparam int RESULT_BITS = 4 + RAY_ID_BITS + 1 + 4 * 32;

  logic [RESULT_BITS-1:0] out_design;
  logic [RESULT_BITS-1:0] out_survivor;
  logic out_valid_design;
  logic out_valid_survivor;
  logic in_ready_design;
  logic in_ready_survivor;
  logic [3:0] in_flight;
  logic reset_seen = 1'b0;

  survivor_tile_results #(.SURVIVOR(1'b0)) u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .tile_index       (tile_index),
    .push             (push),
    .push_ray_id      (push_ray_id),
    .push_found       (push_found),
    .push_triangle_id (push_triangle_id),
    .push_t           (push_t),
    .push_u           (push_u),
    .push_v           (push_v),
    .result_in_ready  (in_ready_design),
    .result_out_valid (out_valid_design),
    .result_out_ready (result_out_ready),
    .result_out       (out_design)
  );

  survivor_tile_results #(.SURVIVOR(1'b1)) u_survivor (
    .clk              (clk),
    .rst_n            (rst_n),
    .tile_index       (tile_index),
    .push             (push),
    .push_ray_id      (push_ray_id),
    .push_found       (push_found),
    .push_triangle_id (push_triangle_id),
    .push_t           (push_t),
    .push_u           (push_u),
    .push_v           (push_v),
    .result_in_ready  (in_ready_survivor),
    .result_out_valid (out_valid_survivor),
    .result_out_ready (result_out_ready),
    .result_out       (out_survivor)
  );

  // count the tile's results from push to leaving the hop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(push) - 4'(out_valid_design && result_out_ready);
    end
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // With SURVIVOR_OVER_LIMIT the environment may hold one result more.
  always_comb begin
`ifdef SURVIVOR_OVER_LIMIT
    assume (in_flight <= 4'(RESULT_DEPTH + 1));
`else
    assume (in_flight <= 4'(RESULT_DEPTH));
`endif
  end

  // Both copies start from one state, with the tile's results counted as
  // the environment counts them, as after a reset. The hop's output and skid
  // registers have no reset, so a start in different states would show after
  // a reset too.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_survivor.changed.u_queue.count == u_design.unchanged.u_queue.count);
      assume (u_survivor.changed.u_queue.read_pointer == u_design.unchanged.u_queue.read_pointer);
      assume (u_survivor.changed.u_queue.write_pointer == u_design.unchanged.u_queue.write_pointer);
      for (int index = 0; index < RESULT_DEPTH; index++) begin
        assume (u_survivor.changed.u_queue.entry[index] == u_design.unchanged.u_queue.entry[index]);
      end
      assume (u_survivor.u_hop.out_data == u_design.u_hop.out_data);
      assume (u_survivor.u_hop.skid_data == u_design.u_hop.skid_data);
      assume (u_survivor.u_hop.result_out_valid == u_design.u_hop.result_out_valid);
      assume (u_survivor.u_hop.skid_valid == u_design.u_hop.skid_valid);
      assume (u_survivor.u_hop.result_in_ready == u_design.u_hop.result_in_ready);
      assume (u_survivor.u_hop.prefer_own == u_design.u_hop.prefer_own);
      assume (!u_design.u_hop.skid_valid);
      assume (u_design.unchanged.u_queue.count < 3'(RESULT_DEPTH));
      assume (u_design.unchanged.u_queue.count + 3'(u_design.u_hop.result_out_valid) == 3'(in_flight));
    end
  end

  always_comb begin
    assert (out_valid_survivor == out_valid_design);
    assert (out_survivor == out_design);
    assert (in_ready_survivor == in_ready_design);
    assert (u_survivor.own_valid == u_design.own_valid);
    assert (u_survivor.own_pop == u_design.own_pop);
    assert (u_survivor.changed.u_queue.count == u_design.unchanged.u_queue.count);
    assert (u_survivor.changed.u_queue.read_pointer == u_design.unchanged.u_queue.read_pointer);
    assert (u_survivor.changed.u_queue.write_pointer == u_design.unchanged.u_queue.write_pointer);
    for (int index = 0; index < RESULT_DEPTH; index++) begin
      assert (u_survivor.changed.u_queue.entry[index] == u_design.unchanged.u_queue.entry[index]);
    end
    assert (u_survivor.u_hop.out_data == u_design.u_hop.out_data);
    assert (u_survivor.u_hop.skid_data == u_design.u_hop.skid_data);
    assert (u_survivor.u_hop.prefer_own == u_design.u_hop.prefer_own);
    assert (u_survivor.u_hop.skid_valid == u_design.u_hop.skid_valid);
    assert (u_survivor.u_hop.result_in_ready == u_design.u_hop.result_in_ready);

    // occupancy of the unchanged copy
    assert (!u_design.u_hop.skid_valid);
    assert (u_design.unchanged.u_queue.count + 3'(out_valid_design) == 3'(in_flight));
    assert (u_design.unchanged.u_queue.count < 3'(RESULT_DEPTH));
    cover (reset_seen && u_design.unchanged.u_queue.count == 3'(RESULT_DEPTH - 1) && out_valid_design);
  end

endmodule

// queue and hop wired as in the tile, with the chain input tied off
module survivor_tile_results
  import elda_pkg::*;
#(
  parameter bit SURVIVOR = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             tile_index,
  input  logic                   push,
  input  logic [RAY_ID_BITS-1:0] push_ray_id,
  input  logic                   push_found,
  input  logic [31:0]            push_triangle_id,
  input  logic [31:0]            push_t,
  input  logic [31:0]            push_u,
  input  logic [31:0]            push_v,
  output logic                   result_in_ready,
  output logic                   result_out_valid,
  input  logic                   result_out_ready,
  output logic [4+RAY_ID_BITS+1+4*32-1:0] result_out
);

  logic                   own_valid;
  logic                   own_pop;
  logic [RAY_ID_BITS-1:0] own_ray_id;
  logic                   own_found;
  logic [31:0]            own_tri_id;
  logic [31:0]            own_t;
  logic [31:0]            own_u;
  logic [31:0]            own_v;

  if (SURVIVOR) begin : changed
    elda_result_queue_survivor #(.SURVIVOR(1'b1)) u_queue (
      .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .push (push), .push_ray_id (push_ray_id),
      .push_found (push_found), .push_triangle_id (push_triangle_id), .push_t (push_t), .push_u (push_u),
      .push_v (push_v), .head_valid (own_valid), .pop (own_pop), .head_ray_id (own_ray_id),
      .head_found (own_found), .head_triangle_id (own_tri_id), .head_t (own_t), .head_u (own_u), .head_v (own_v)
    );
  end else begin : unchanged
    elda_result_queue u_queue (
      .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .push (push), .push_ray_id (push_ray_id),
      .push_found (push_found), .push_triangle_id (push_triangle_id), .push_t (push_t), .push_u (push_u),
      .push_v (push_v), .head_valid (own_valid), .pop (own_pop), .head_ray_id (own_ray_id),
      .head_found (own_found), .head_triangle_id (own_tri_id), .head_t (own_t), .head_u (own_u), .head_v (own_v)
    );
  end

  elda_result_hop u_hop (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .tile_index        (tile_index),
    .result_in_valid   (1'b0),
    .result_in_ready   (result_in_ready),
    .result_in_tile    ('0),
    .result_in_ray_id  ('0),
    .result_in_found   (1'b0),
    .result_in_tri_id  ('0),
    .result_in_t       ('0),
    .result_in_u       ('0),
    .result_in_v       ('0),
    .own_valid         (own_valid),
    .own_pop           (own_pop),
    .own_ray_id        (own_ray_id),
    .own_found         (own_found),
    .own_tri_id        (own_tri_id),
    .own_t             (own_t),
    .own_u             (own_u),
    .own_v             (own_v),
    .result_out_valid  (result_out_valid),
    .result_out_ready  (result_out_ready),
    .result_out_tile   (result_out[4+RAY_ID_BITS+1+4*32-1 -: 4]),
    .result_out_ray_id (result_out[RAY_ID_BITS+1+4*32-1 -: RAY_ID_BITS]),
    .result_out_found  (result_out[4*32]),
    .result_out_tri_id (result_out[127:96]),
    .result_out_t      (result_out[95:64]),
    .result_out_u      (result_out[63:32]),
    .result_out_v      (result_out[31:0])
  );

endmodule
