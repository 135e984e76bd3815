// Elda-RTU top

module elda_rtu
  import elda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // rays
  input  logic                   ray_valid,
  output logic                   ray_ready,
  input  logic [RAY_ID_BITS-1:0] ray_id,
  input  logic [RAY_BITS-1:0]    ray_data,

  // leaf commands
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [21:0]            cmd_data,

  // triangle fill
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [10:0]            fill_addr,
  input  logic [127:0]           fill_data,

  // hit return
  output logic                   hit_valid,
  input  logic                   hit_ready,
  output logic [RAY_ID_BITS-1:0] hit_ray_id,
  output logic                   hit_found,
  output logic [31:0]            hit_tri_id,
  output logic [31:0]            hit_t,
  output logic [31:0]            hit_u,
  output logic [31:0]            hit_v,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int FILL_COUNT_BITS = $clog2(FILL_BUFFER_DEPTH) + 1;
  localparam int RAY_PAD_BITS = TRI_BITS - RAY_BITS - RAY_ID_BITS;

  // core reset
  logic core_reset_sync_n;
  logic core_rst_n;

  // command queue
  logic                       ray_advance;
  logic                       ray_command_valid;
  logic                       ray_command_more;
  logic [3:0]                 ray_command_count;
  logic                       head_valid;
  logic                       head_fill_done;
  logic [SLOT_BITS-1:0]       head_first_slot;
  logic [SLOT_BITS-1:0]       head_triangle_count;
  logic [3:0]                 head_ray_count;
  logic [3:0]                 cmd_level;
  logic                       cmd_empty;

  // ray intake
  logic                       head_loaded;
  logic                       ray_launch;
  logic [3:0]                 ray_launch_tile;
  logic [RAY_ID_BITS-1:0]     ray_launch_id;
  logic [RAY_BITS-1:0]        ray_launch_data;
  logic                       ray_holding;

  // dispatcher
  logic                       enable;
  logic                       leaf_start;
  logic [TILES-1:0]           release_tiles;
  logic                       issue_slot;
  logic                       launch_slot;
  logic                       read_valid;
  logic [SLOT_BITS-1:0]       read_slot;
  logic                       triangle_launch;
  logic                       triangle_first;
  logic                       triangle_last;
  logic [3:0]                 triangle_rays;
  logic                       dispatch_busy;
  logic                       results_pending;
  logic [4:0]                 test_increment;
  logic                       leaf_increment;

  // triangle buffer and fill
  logic [TRI_BITS-1:0]        triangle_data;
  logic                       write_valid;
  logic [SLOT_BITS-1:0]       write_slot;
  logic [1:0]                 write_word;
  logic [127:0]               write_data;
  logic                       write_taken;
  logic [FILL_COUNT_BITS-1:0] fill_entered_next;
  logic [FILL_COUNT_BITS-1:0] fill_written;
  logic [2:0]                 fill_level;
  logic                       fill_busy;

  // broadcast beat and columns
  logic [TILE_COLUMNS-1:0]                column_load;
  logic                                   beat_kind;
  logic                                   beat_first;
  logic                                   beat_last;
  logic [3:0]                             beat_tile;
  logic [TRI_BITS-1:0]                    beat_data;
  logic [TILE_COLUMNS-1:0]                tile_rst_n;
  logic [TILE_COLUMNS-1:0]                near_valid;
  logic [TILE_COLUMNS-1:0]                near_kind;
  logic [TILE_COLUMNS-1:0]                near_first;
  logic [TILE_COLUMNS-1:0]                near_last;
  logic [TILE_COLUMNS-1:0][3:0]           near_tile;
  logic [TILE_COLUMNS-1:0][TRI_BITS-1:0]  near_data;
  logic [TILE_COLUMNS-1:0]                far_valid;
  logic [TILE_COLUMNS-1:0]                far_kind;
  logic [TILE_COLUMNS-1:0]                far_first;
  logic [TILE_COLUMNS-1:0]                far_last;
  logic [TILE_COLUMNS-1:0][3:0]           far_tile;
  logic [TILE_COLUMNS-1:0][TRI_BITS-1:0]  far_data;

  // result chains, indexed by tile
  logic [TILES-1:0]                   result_valid;
  logic [TILES-1:0]                   result_ready;
  logic [TILES-1:0][3:0]              result_tile;
  logic [TILES-1:0][RAY_ID_BITS-1:0]  result_ray_id;
  logic [TILES-1:0]                   result_found;
  logic [TILES-1:0][31:0]             result_tri_id;
  logic [TILES-1:0][31:0]             result_t;
  logic [TILES-1:0][31:0]             result_u;
  logic [TILES-1:0][31:0]             result_v;
  logic [TILES-1:0]                   chain_ready;

  // hit merge and queue
  logic [TILE_COLUMNS-1:0]            merge_ready;
  logic [TILE_COLUMNS-1:0]            merge_take;
  logic [TILE_COLUMNS*4-1:0]          merge_tile;
  logic                               merged_valid;
  logic                               merged_ready;
  logic [RAY_ID_BITS-1:0]             merged_ray_id;
  logic                               merged_found;
  logic [31:0]                        merged_tri_id;
  logic [31:0]                        merged_t;
  logic [31:0]                        merged_u;
  logic [31:0]                        merged_v;
  logic [2:0]                         hit_level;
  logic                               count_hit;
  logic                               idle;

  // Synchronise the core reset and register it once more in the strip.
  // That register feeds every flop of the strip and a reset register in
  // each column's broadcast block, which feeds the column's four tiles.
  elda_reset_sync u_core_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset_n     (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_sync_n;
  end

  // leaf commands
  elda_cmd_queue u_cmd_queue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .fill_entered_next   (fill_entered_next),
    .fill_written        (fill_written),
    .ray_advance         (ray_advance),
    .ray_command_valid   (ray_command_valid),
    .ray_command_more    (ray_command_more),
    .ray_command_count   (ray_command_count),
    .head_pop            (leaf_start),
    .head_valid          (head_valid),
    .head_fill_done      (head_fill_done),
    .head_first_slot     (head_first_slot),
    .head_triangle_count (head_triangle_count),
    .head_ray_count      (head_ray_count),
    .level               (cmd_level),
    .empty               (cmd_empty)
  );

  // rays
  elda_ray_intake u_ray_intake (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .ray_valid         (ray_valid),
    .ray_ready         (ray_ready),
    .ray_id            (ray_id),
    .ray_data          (ray_data),
    .ray_command_valid (ray_command_valid),
    .ray_command_more  (ray_command_more),
    .ray_command_count (ray_command_count),
    .ray_advance       (ray_advance),
    .issue_slot        (issue_slot),
    .launch_slot       (launch_slot),
    .leaf_start        (leaf_start),
    .release_tiles     (release_tiles),
    .head_loaded       (head_loaded),
    .launch_valid      (ray_launch),
    .launch_tile       (ray_launch_tile),
    .launch_id         (ray_launch_id),
    .launch_ray        (ray_launch_data),
    .holding           (ray_holding)
  );

  // leaf dispatch
  elda_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .enable              (enable),
    .head_valid          (head_valid),
    .head_fill_done      (head_fill_done),
    .head_loaded         (head_loaded),
    .head_first_slot     (head_first_slot),
    .head_triangle_count (head_triangle_count),
    .head_ray_count      (head_ray_count),
    .leaf_start          (leaf_start),
    .release_tiles       (release_tiles),
    .merge_take          (merge_take),
    .merge_tile          (merge_tile),
    .issue_slot          (issue_slot),
    .launch_slot         (launch_slot),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .triangle_launch     (triangle_launch),
    .triangle_first      (triangle_first),
    .triangle_last       (triangle_last),
    .triangle_rays       (triangle_rays),
    .busy                (dispatch_busy),
    .results_pending     (results_pending),
    .test_increment      (test_increment),
    .leaf_increment      (leaf_increment)
  );

  // triangle fill
  elda_fill_path u_fill_path (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_taken  (write_taken),
    .entered_next (fill_entered_next),
    .written      (fill_written),
    .level        (fill_level),
    .busy         (fill_busy)
  );

  // triangle buffer
  elda_tri_buffer u_tri_buffer (
    .clk         (clk),
    .test_mode   (test_mode),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_data   (triangle_data),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_word  (write_word),
    .write_data  (write_data),
    .write_taken (write_taken)
  );

  // Select the beat once in the strip. Triangle launches come only in the
  // cycle after an issue slot and ray launches never do, so the two never
  // meet.
  always_comb begin
    if (triangle_launch) begin
      beat_kind = 1'b0;
      beat_first = triangle_first;
      beat_last = triangle_last;
      beat_tile = triangle_rays;
      beat_data = triangle_data;
    end else begin
      beat_kind = 1'b1;
      beat_first = 1'b0;
      beat_last = 1'b0;
      beat_tile = ray_launch_tile;
      beat_data = {RAY_PAD_BITS'(0), ray_launch_id, ray_launch_data};
    end
  end

  // Send a ray load up its own tile's column alone (tile k stands in column
  // k mod 4). The tiles of the other columns would only capture and ignore it.
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_column_load
    assign column_load[column] = triangle_launch | (ray_launch & (ray_launch_tile[1:0] == 2'(column)));
  end

  // broadcast launch and repeater registers, one set per column
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_column
    elda_bcast_column u_bcast (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .tile_rst_n (tile_rst_n[column]),
      .load       (column_load[column]),
      .beat_kind  (beat_kind),
      .beat_first (beat_first),
      .beat_last  (beat_last),
      .beat_tile  (beat_tile),
      .beat_data  (beat_data),
      .near_valid (near_valid[column]),
      .near_kind  (near_kind[column]),
      .near_first (near_first[column]),
      .near_last  (near_last[column]),
      .near_tile  (near_tile[column]),
      .near_data  (near_data[column]),
      .far_valid  (far_valid[column]),
      .far_kind   (far_kind[column]),
      .far_first  (far_first[column]),
      .far_last   (far_last[column]),
      .far_tile   (far_tile[column]),
      .far_data   (far_data[column])
    );
  end

  // tile array, row 0 next to the strip
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_col
      localparam int TILE = row * TILE_COLUMNS + column;
      localparam int NORTH = TILE + TILE_COLUMNS;
      localparam int SOUTH = TILE - TILE_COLUMNS;

      logic                   bcast_valid;
      logic                   bcast_kind;
      logic                   bcast_first;
      logic                   bcast_last;
      logic [3:0]             bcast_tile;
      logic [TRI_BITS-1:0]    bcast_data;
      logic                   north_valid;
      logic [3:0]             north_tile;
      logic [RAY_ID_BITS-1:0] north_ray_id;
      logic                   north_found;
      logic [31:0]            north_tri_id;
      logic [31:0]            north_t;
      logic [31:0]            north_u;
      logic [31:0]            north_v;

      // broadcast from the launch register or the repeater
      if (row < TILE_ROWS / 2) begin : g_near
        assign bcast_valid = near_valid[column];
        assign bcast_kind = near_kind[column];
        assign bcast_first = near_first[column];
        assign bcast_last = near_last[column];
        assign bcast_tile = near_tile[column];
        assign bcast_data = near_data[column];
      end else begin : g_far
        assign bcast_valid = far_valid[column];
        assign bcast_kind = far_kind[column];
        assign bcast_first = far_first[column];
        assign bcast_last = far_last[column];
        assign bcast_tile = far_tile[column];
        assign bcast_data = far_data[column];
      end

      // results from the north neighbour
      if (row == TILE_ROWS - 1) begin : g_chain_end
        assign north_valid = 1'b0;
        assign north_tile = '0;
        assign north_ray_id = '0;
        assign north_found = 1'b0;
        assign north_tri_id = '0;
        assign north_t = '0;
        assign north_u = '0;
        assign north_v = '0;
      end else begin : g_chain_link
        assign north_valid = result_valid[NORTH];
        assign north_tile = result_tile[NORTH];
        assign north_ray_id = result_ray_id[NORTH];
        assign north_found = result_found[NORTH];
        assign north_tri_id = result_tri_id[NORTH];
        assign north_t = result_t[NORTH];
        assign north_u = result_u[NORTH];
        assign north_v = result_v[NORTH];
      end

      // ready from the south neighbour or the merge
      if (row == 0) begin : g_chain_foot
        assign result_ready[TILE] = merge_ready[column];
      end else begin : g_chain_hop
        assign result_ready[TILE] = chain_ready[SOUTH];
      end

      elda_tile u_tile (
        .clk               (clk),
        .rst_n             (tile_rst_n[column]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[TILE*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .scan_out          (scan_out[TILE*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
        .tile_index        (4'(TILE)),
        .bcast_valid       (bcast_valid),
        .bcast_kind        (bcast_kind),
        .bcast_first       (bcast_first),
        .bcast_last        (bcast_last),
        .bcast_tile        (bcast_tile),
        .bcast_data        (bcast_data),
        .result_in_valid   (north_valid),
        .result_in_ready   (chain_ready[TILE]),
        .result_in_tile    (north_tile),
        .result_in_ray_id  (north_ray_id),
        .result_in_found   (north_found),
        .result_in_tri_id  (north_tri_id),
        .result_in_t       (north_t),
        .result_in_u       (north_u),
        .result_in_v       (north_v),
        .result_out_valid  (result_valid[TILE]),
        .result_out_ready  (result_ready[TILE]),
        .result_out_tile   (result_tile[TILE]),
        .result_out_ray_id (result_ray_id[TILE]),
        .result_out_found  (result_found[TILE]),
        .result_out_tri_id (result_tri_id[TILE]),
        .result_out_t      (result_t[TILE]),
        .result_out_u      (result_u[TILE]),
        .result_out_v      (result_v[TILE])
      );
    end
  end

  // The top's own chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // results taken from the foot of each column
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_take
    assign merge_take[column] = result_valid[column] & merge_ready[column];
    assign merge_tile[column*4 +: 4] = result_tile[column];
  end

  elda_hit_merge u_hit_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .column_valid  (result_valid[TILE_COLUMNS-1:0]),
    .column_ready  (merge_ready),
    .column_ray_id (result_ray_id[TILE_COLUMNS-1:0]),
    .column_found  (result_found[TILE_COLUMNS-1:0]),
    .column_tri_id (result_tri_id[TILE_COLUMNS-1:0]),
    .column_t      (result_t[TILE_COLUMNS-1:0]),
    .column_u      (result_u[TILE_COLUMNS-1:0]),
    .column_v      (result_v[TILE_COLUMNS-1:0]),
    .merged_valid  (merged_valid),
    .merged_ready  (merged_ready),
    .merged_ray_id (merged_ray_id),
    .merged_found  (merged_found),
    .merged_tri_id (merged_tri_id),
    .merged_t      (merged_t),
    .merged_u      (merged_u),
    .merged_v      (merged_v)
  );

  elda_hit_queue u_hit_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .in_valid      (merged_valid),
    .in_ready      (merged_ready),
    .in_ray_id     (merged_ray_id),
    .in_found      (merged_found),
    .in_tri_id     (merged_tri_id),
    .in_t          (merged_t),
    .in_u          (merged_u),
    .in_v          (merged_v),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_ray_id    (hit_ray_id),
    .hit_found     (hit_found),
    .hit_tri_id    (hit_tri_id),
    .hit_t         (hit_t),
    .hit_u         (hit_u),
    .hit_v         (hit_v),
    .delivered_hit (count_hit),
    .level         (hit_level)
  );

  // status and counters for the APB side
  assign idle = cmd_empty
              & !ray_holding
              & !dispatch_busy
              & !results_pending
              & !merged_valid
              & (hit_level == '0)
              & !fill_busy;

  elda_apb_regs u_apb (
    .clk          (clk),
    .core_reset_n (core_rst_n),
    .count_tests  (test_increment),
    .count_hit    (count_hit),
    .count_leaf   (leaf_increment),
    .idle         (idle),
    .cmd_level    (cmd_level),
    .hit_level    (hit_level),
    .fill_level   (fill_level),
    .enable       (enable),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

endmodule
