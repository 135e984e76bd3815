// Ray-triangle test tile

module elda_tile
  import elda_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic [3:0]                  tile_index,

  // broadcast bus
  input  logic                        bcast_valid,
  input  logic                        bcast_kind,
  input  logic                        bcast_first,
  input  logic                        bcast_last,
  input  logic [3:0]                  bcast_tile,
  input  logic [TRI_BITS-1:0]         bcast_data,

  // results from the north neighbour
  input  logic                        result_in_valid,
  output logic                        result_in_ready,
  input  logic [3:0]                  result_in_tile,
  input  logic [RAY_ID_BITS-1:0]      result_in_ray_id,
  input  logic                        result_in_found,
  input  logic [31:0]                 result_in_tri_id,
  input  logic [31:0]                 result_in_t,
  input  logic [31:0]                 result_in_u,
  input  logic [31:0]                 result_in_v,

  // results to the south
  output logic                        result_out_valid,
  input  logic                        result_out_ready,
  output logic [3:0]                  result_out_tile,
  output logic [RAY_ID_BITS-1:0]      result_out_ray_id,
  output logic                        result_out_found,
  output logic [31:0]                 result_out_tri_id,
  output logic [31:0]                 result_out_t,
  output logic [31:0]                 result_out_u,
  output logic [31:0]                 result_out_v
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // broadcast input registers
  logic bcast_valid_q;
  logic bcast_kind_q;
  logic bcast_first_q;
  logic bcast_last_q;
  logic [3:0] bcast_tile_q;
  logic [TRI_BITS-1:0] bcast_data_q;
  logic bcast_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
      bcast_kind_q <= 1'b0;
      bcast_first_q <= 1'b0;
      bcast_last_q <= 1'b0;
      bcast_tile_q <= '0;
    end else begin
      bcast_valid_q <= bcast_valid;
      bcast_kind_q <= bcast_kind;
      bcast_first_q <= bcast_first;
      bcast_last_q <= bcast_last;
      bcast_tile_q <= bcast_tile;
    end
  end

  elda_clock_gate u_bcast_gate (
    .clk       (clk),
    .enable    (bcast_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_data_q <= bcast_data;
  end

  // decode the captured beat
  logic triangle_beat;
  logic ray_load;
  logic leaf_member;
  logic active;
  logic start;
  logic move;

  assign triangle_beat = bcast_valid_q && !bcast_kind_q;
  assign ray_load = bcast_valid_q && bcast_kind_q && bcast_tile_q == tile_index;
  assign leaf_member = tile_index <= bcast_tile_q;
  assign move = triangle_beat && bcast_first_q && leaf_member;
  assign start = triangle_beat && (bcast_first_q ? leaf_member : active);

  // leaf membership, set by the first triangle of each leaf
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (triangle_beat && bcast_first_q) begin
      active <= leaf_member;
    end
  end

  // rays
  logic [RAY_BITS-1:0] next_ray;
  logic [RAY_BITS-1:0] current_ray;
  logic [RAY_ID_BITS-1:0] current_ray_id;

  elda_ray_registers u_rays (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .load           (ray_load),
    .load_ray       (bcast_data_q[RAY_BITS-1:0]),
    .load_ray_id    (bcast_data_q[RAY_BITS +: RAY_ID_BITS]),
    .move           (move),
    .next_ray       (next_ray),
    .current_ray    (current_ray),
    .current_ray_id (current_ray_id)
  );

  // test pipeline
  logic compare_valid;
  logic compare_first;
  logic compare_last;
  logic [RAY_ID_BITS-1:0] compare_ray_id;
  logic compare_in_range;
  logic [31:0] compare_t;
  logic [31:0] compare_u;
  logic [31:0] compare_v;
  logic [31:0] compare_s;
  logic [31:0] compare_tmax;
  logic [31:0] compare_triangle_id;

  elda_test_datapath u_datapath (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .triangle_beat       (triangle_beat),
    .start               (start),
    .first               (bcast_first_q),
    .last                (bcast_last_q),
    .triangle            (bcast_data_q),
    .next_ray            (next_ray),
    .current_ray         (current_ray),
    .current_ray_id      (current_ray_id),
    .compare_valid       (compare_valid),
    .compare_first       (compare_first),
    .compare_last        (compare_last),
    .compare_ray_id      (compare_ray_id),
    .compare_in_range    (compare_in_range),
    .compare_t           (compare_t),
    .compare_u           (compare_u),
    .compare_v           (compare_v),
    .compare_s           (compare_s),
    .compare_tmax        (compare_tmax),
    .compare_triangle_id (compare_triangle_id)
  );

  // nearest hit
  logic push;
  logic [RAY_ID_BITS-1:0] record_ray_id;
  logic record_found;
  logic [31:0] record_triangle_id;
  logic [31:0] record_t;
  logic [31:0] record_u;
  logic [31:0] record_v;

  elda_hit_record u_record (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .compare_valid       (compare_valid),
    .compare_first       (compare_first),
    .compare_last        (compare_last),
    .compare_ray_id      (compare_ray_id),
    .compare_in_range    (compare_in_range),
    .compare_t           (compare_t),
    .compare_u           (compare_u),
    .compare_v           (compare_v),
    .compare_s           (compare_s),
    .compare_tmax        (compare_tmax),
    .compare_triangle_id (compare_triangle_id),
    .push                (push),
    .record_ray_id       (record_ray_id),
    .record_found        (record_found),
    .record_triangle_id  (record_triangle_id),
    .record_t            (record_t),
    .record_u            (record_u),
    .record_v            (record_v)
  );

  // result queue
  logic head_valid;
  logic head_pop;
  logic [RAY_ID_BITS-1:0] head_ray_id;
  logic head_found;
  logic [31:0] head_triangle_id;
  logic [31:0] head_t;
  logic [31:0] head_u;
  logic [31:0] head_v;

  elda_result_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .push             (push),
    .push_ray_id      (record_ray_id),
    .push_found       (record_found),
    .push_triangle_id (record_triangle_id),
    .push_t           (record_t),
    .push_u           (record_u),
    .push_v           (record_v),
    .head_valid       (head_valid),
    .pop              (head_pop),
    .head_ray_id      (head_ray_id),
    .head_found       (head_found),
    .head_triangle_id (head_triangle_id),
    .head_t           (head_t),
    .head_u           (head_u),
    .head_v           (head_v)
  );

  // chain hop
  elda_result_hop u_hop (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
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
    .own_valid         (head_valid),
    .own_pop           (head_pop),
    .own_ray_id        (head_ray_id),
    .own_found         (head_found),
    .own_tri_id        (head_triangle_id),
    .own_t             (head_t),
    .own_u             (head_u),
    .own_v             (head_v),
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

endmodule
