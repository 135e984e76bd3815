// Leaf dispatcher

module elda_dispatch
  import elda_pkg::*;
#(
  localparam int PHASE_BITS = $clog2(TEST_INTERVAL),
  localparam int OUTSTANDING_BITS = $clog2(RESULT_DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,

  // head of the command queue
  input  logic                        head_valid,
  input  logic                        head_fill_done,
  input  logic                        head_loaded,
  input  logic [SLOT_BITS-1:0]        head_first_slot,
  input  logic [SLOT_BITS-1:0]        head_triangle_count,
  input  logic [3:0]                  head_ray_count,
  output logic                        leaf_start,
  output logic [TILES-1:0]            release_tiles,

  // results taken by the merge, one per column
  input  logic [TILE_COLUMNS-1:0]     merge_take,
  input  logic [TILE_COLUMNS*4-1:0]   merge_tile,

  // slot timing
  output logic                        issue_slot,
  output logic                        launch_slot,

  // triangle buffer read
  output logic                        read_valid,
  output logic [SLOT_BITS-1:0]        read_slot,

  // triangle launch header
  output logic                        triangle_launch,
  output logic                        triangle_first,
  output logic                        triangle_last,
  output logic [3:0]                  triangle_rays,

  // status and counter increments
  output logic                        busy,
  output logic                        results_pending,
  output logic [4:0]                  test_increment,
  output logic                        leaf_increment
);

  logic [PHASE_BITS-1:0]       phase;
  logic                        decide;
  logic                        reading;
  logic [SLOT_BITS-1:0]        next_slot;
  logic [SLOT_BITS-1:0]        remaining;
  logic [3:0]                  leaf_rays;
  logic                        continue_leaf;
  logic [TILES-1:0]            leaf_tiles;
  logic [TILES-1:0]            read_tiles;
  logic [TILES-1:0]            tile_room;
  logic [TILES-1:0]            tile_pending;
  logic                        room;
  logic                        read_first;
  logic                        read_last;
  logic [3:0]                  read_rays;
  logic [OUTSTANDING_BITS-1:0] outstanding [TILES];

  // free-running issue counter
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= '0;
    else if (phase == PHASE_BITS'(TEST_INTERVAL - 1))
      phase <= '0;
    else
      phase <= phase + 1'b1;
  end

  assign issue_slot = phase == '0;
  assign launch_slot = phase == PHASE_BITS'(1);

  // Decide one cycle ahead of the issue slot so that the macro address and
  // enables leave registers. Every input of the decision is taken as it will
  // stand in the issue slot.
  assign decide = phase == PHASE_BITS'(TEST_INTERVAL - 1);
  assign continue_leaf = decide & reading;

  // tiles of the head leaf and their result room
  assign leaf_tiles = TILES'((32'(2) << head_ray_count) - 1);
  assign room = (leaf_tiles & ~tile_room) == '0;

  assign leaf_start = decide
                    & !reading
                    & head_valid
                    & head_loaded
                    & head_fill_done
                    & enable
                    & room;
  assign release_tiles = leaf_start ? leaf_tiles : '0;

  // leaf read state
  always_ff @(posedge clk) begin
    if (!rst_n)
      reading <= 1'b0;
    else if (leaf_start)
      reading <= head_triangle_count != '0;
    else if (continue_leaf)
      reading <= remaining != '0;
  end

  always_ff @(posedge clk) begin
    if (leaf_start) begin
      next_slot <= head_first_slot + 1'b1;
      remaining <= head_triangle_count - 1'b1;
      leaf_rays <= head_ray_count;
    end else if (continue_leaf) begin
      next_slot <= next_slot + 1'b1;
      remaining <= remaining - 1'b1;
    end
  end

  // read request for the issue slot
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= leaf_start | continue_leaf;
  end

  always_ff @(posedge clk) begin
    if (leaf_start) begin
      read_slot <= head_first_slot;
      read_first <= 1'b1;
      read_last <= head_triangle_count == '0;
      read_rays <= head_ray_count;
    end else if (continue_leaf) begin
      read_slot <= next_slot;
      read_first <= 1'b0;
      read_last <= remaining == '0;
      read_rays <= leaf_rays;
    end
  end

  // header for the launch after the read
  always_ff @(posedge clk) begin
    if (!rst_n)
      triangle_launch <= 1'b0;
    else
      triangle_launch <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      triangle_first <= read_first;
      triangle_last <= read_last;
      triangle_rays <= read_rays;
    end
  end

  // Register each column's return first, because it comes straight from a
  // tile output pin late in the cycle. A count then drops one cycle after
  // the merge takes the result, which keeps it at or above the true count.
  logic [TILE_COLUMNS-1:0]   returned;
  logic [TILE_COLUMNS*4-1:0] returned_tile;

  always_ff @(posedge clk) begin
    if (!rst_n)
      returned <= '0;
    else
      returned <= merge_take;
  end

  always_ff @(posedge clk) begin
    returned_tile <= merge_tile;
  end

  // Count results per tile from the last triangle read to the merge. A tile
  // returns its results in order on one column, so one return per cycle at most.
  assign read_tiles = TILES'((32'(2) << read_rays) - 1);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_outstanding
    localparam int COLUMN = tile % TILE_COLUMNS;
    logic increment;
    logic decrement;

    assign increment = read_valid & read_last & read_tiles[tile];
    assign decrement = returned[COLUMN] & (returned_tile[COLUMN*4 +: 4] == 4'(tile));

    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[tile] <= '0;
      else if (increment && !decrement)
        outstanding[tile] <= outstanding[tile] + 1'b1;
      else if (decrement && !increment)
        outstanding[tile] <= outstanding[tile] - 1'b1;
    end

    // A return seen in the deciding cycle frees room for the issue slot. No
    // read happens in the deciding cycle, so nothing else moves the count.
    assign tile_room[tile] = outstanding[tile] != OUTSTANDING_BITS'(RESULT_DEPTH) || decrement;
    assign tile_pending[tile] = outstanding[tile] != '0;
  end

  // status
  assign busy = reading | read_valid;
  assign results_pending = tile_pending != '0;

  // counter increments
  assign test_increment = read_valid ? 5'(read_rays) + 5'd1 : 5'd0;
  assign leaf_increment = read_valid & read_first;

endmodule
