// Result hop arbitration and transfer

// The hop with free ports, its rule checked at those ports. A side waits
// when it offers a result in this cycle: the own queue by own_valid, the
// north side by a beat accepted now or accepted earlier and not yet passed
// on. The hop takes a result when its output register is free or drains in
// this cycle (advance). When both wait, it takes the side that it did not
// take last, whether that take was contested or not, and north first after
// a reset. The data checks follow every accepted result to the output.
module survivor_result_hop
  import elda_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [3:0]             tile_index,
  input logic                   result_in_valid,
  input logic [3:0]             result_in_tile,
  input logic [RAY_ID_BITS-1:0] result_in_ray_id,
  input logic                   result_in_found,
  input logic [31:0]            result_in_tri_id,
  input logic [31:0]            result_in_t,
  input logic [31:0]            result_in_u,
  input logic [31:0]            result_in_v,
  input logic                   own_valid,
  input logic [RAY_ID_BITS-1:0] own_ray_id,
  input logic                   own_found,
  input logic [31:0]            own_tri_id,
  input logic [31:0]            own_t,
  input logic [31:0]            own_u,
  input logic [31:0]            own_v,
  input logic                   result_out_ready
);

  localparam int RESULT_BITS = 4 + RAY_ID_BITS + 1 + 4 * 32;

  logic                   result_in_ready;
  logic                   own_pop;
  logic                   result_out_valid;
  logic [3:0]             result_out_tile;
  logic [RAY_ID_BITS-1:0] result_out_ray_id;
  logic                   result_out_found;
  logic [31:0]            result_out_tri_id;
  logic [31:0]            result_out_t;
  logic [31:0]            result_out_u;
  logic [31:0]            result_out_v;

  elda_result_hop u_hop (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .tile_index        (tile_index),
    .result_in_valid   (result_in_valid),
    .result_in_ready   (result_in_ready),
    .result_in_tile    (result_in_tile),
    .result_in_ray_id  (result_in_ray_id),
    .result_in_found   (result_in_found),
    .result_in_tri_id  (result_in_tri_id),
    .result_in_t       (result_in_t),
    .result_in_u       (result_in_u),
    .result_in_v       (result_in_v),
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
    .result_out_tile   (result_out_tile),
    .result_out_ray_id (result_out_ray_id),
    .result_out_found  (result_out_found),
    .result_out_tri_id (result_out_tri_id),
    .result_out_t      (result_out_t),
    .result_out_u      (result_out_u),
    .result_out_v      (result_out_v)
  );

  // port views and tracked state
  logic [RESULT_BITS-1:0] north_data;
  logic [RESULT_BITS-1:0] own_data;
  logic [RESULT_BITS-1:0] out_data;
  logic [RESULT_BITS-1:0] north_head;
  logic in_fire;
  logic north_waiting;
  logic both_waiting;
  logic advance;
  logic take;
  logic north_held;
  logic [RESULT_BITS-1:0] north_held_data;
  logic last_north;
  logic expect_valid;
  logic [RESULT_BITS-1:0] expect_data;
  logic reset_seen = 1'b0;

  assign north_data = {result_in_tile, result_in_ray_id, result_in_found, result_in_tri_id,
                       result_in_t, result_in_u, result_in_v};
  assign own_data = {tile_index, own_ray_id, own_found, own_tri_id, own_t, own_u, own_v};
  assign out_data = {result_out_tile, result_out_ray_id, result_out_found, result_out_tri_id,
                     result_out_t, result_out_u, result_out_v};

  // Count a beat accepted in this cycle as waiting, because the hop can
  // pass it on in the same cycle.
  assign in_fire = result_in_valid && result_in_ready;
  assign north_waiting = north_held || in_fire;
  assign north_head = north_held ? north_held_data : north_data;
  assign both_waiting = north_waiting && own_valid;
  assign advance = !result_out_valid || result_out_ready;
  assign take = advance && (north_waiting || own_valid);

  // track accepted north beats, the last side taken and the expected output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_held <= 1'b0;
      last_north <= 1'b0;
      expect_valid <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      north_held <= north_waiting && !(take && !own_pop);
      if (!north_held) begin
        north_held_data <= north_data;
      end
      if (take) begin
        last_north <= !own_pop;
        expect_data <= own_pop ? own_data : north_head;
      end
      if (advance) begin
        expect_valid <= take;
      end
    end
  end

  // arbitration, at every cycle outside reset
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (!own_pop || (advance && own_valid));
      if (advance && own_valid && !north_waiting) begin
        assert (own_pop);
      end
      if (advance && both_waiting) begin
        assert (own_pop == last_north);
      end
    end
  end

  // transfers: a beat is accepted only into a free hop, and every taken
  // result reaches the output register once, intact, and stays there
  // until the south side takes it
  always_comb begin
    if (reset_seen) begin
      assert (!result_in_ready || !north_held);
      assert (result_out_valid == expect_valid);
      if (expect_valid) begin
        assert (out_data == expect_data);
      end
    end
  end

`ifndef SURVIVOR_PORTS_ONLY
  // Tie the hop's state to the tracked state, so that induction starts
  // from reachable states only.
  always_comb begin
    if (reset_seen) begin
      assert (u_hop.skid_valid == north_held);
      assert (u_hop.prefer_own == last_north);
      if (north_held) begin
        assert (u_hop.skid_data == north_held_data);
      end
    end
  end
`endif

  // track contested takes and back-pressure for the covers
  logic contested_seen;
  logic last_contested_north;
  logic stalled;
  logic other_taken_alone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contested_seen <= 1'b0;
      stalled <= 1'b0;
      other_taken_alone <= 1'b0;
    end else if (take && both_waiting) begin
      contested_seen <= 1'b1;
      last_contested_north <= !own_pop;
      stalled <= 1'b0;
      other_taken_alone <= 1'b0;
    end else begin
      if (result_out_valid && !result_out_ready && both_waiting) begin
        stalled <= 1'b1;
      end
      if (take && own_pop == last_contested_north) begin
        other_taken_alone <= 1'b1;
      end
    end
  end

  always_comb begin
    if (reset_seen && rst_n && contested_seen && take && both_waiting) begin
      cover (stalled && last_contested_north && own_pop);
      cover (stalled && !last_contested_north && !own_pop);
      cover (other_taken_alone && last_contested_north && !own_pop);
    end
  end

endmodule
