// Hit result merge of the four columns

module elda_hit_merge
  import elda_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_mode,

  input  logic [TILE_COLUMNS-1:0]                    column_valid,
  output logic [TILE_COLUMNS-1:0]                    column_ready,
  input  logic [TILE_COLUMNS-1:0][RAY_ID_BITS-1:0]   column_ray_id,
  input  logic [TILE_COLUMNS-1:0]                    column_found,
  input  logic [TILE_COLUMNS-1:0][31:0]              column_tri_id,
  input  logic [TILE_COLUMNS-1:0][31:0]              column_t,
  input  logic [TILE_COLUMNS-1:0][31:0]              column_u,
  input  logic [TILE_COLUMNS-1:0][31:0]              column_v,

  output logic                                       merged_valid,
  input  logic                                       merged_ready,
  output logic [RAY_ID_BITS-1:0]                     merged_ray_id,
  output logic                                       merged_found,
  output logic [31:0]                                merged_tri_id,
  output logic [31:0]                                merged_t,
  output logic [31:0]                                merged_u,
  output logic [31:0]                                merged_v
);

  localparam int COLUMN_BITS = $clog2(TILE_COLUMNS);

  // one input register for each column
  logic [TILE_COLUMNS-1:0]                  held_valid;
  logic [TILE_COLUMNS-1:0][RAY_ID_BITS-1:0] held_ray_id;
  logic [TILE_COLUMNS-1:0]                  held_found;
  logic [TILE_COLUMNS-1:0][31:0]            held_tri_id;
  logic [TILE_COLUMNS-1:0][31:0]            held_t;
  logic [TILE_COLUMNS-1:0][31:0]            held_u;
  logic [TILE_COLUMNS-1:0][31:0]            held_v;
  logic [TILE_COLUMNS-1:0]                  granted;

  // A column is offered ready only while its register is empty, so ready
  // comes from a flop and each column runs at up to one result every two
  // cycles, twice what the hit port can drain from four columns.
  assign column_ready = ~held_valid;

  always_ff @(posedge clk) begin
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      if (!rst_n) begin
        held_valid[column] <= 1'b0;
      end else if (column_valid[column] && column_ready[column]) begin
        held_valid[column] <= 1'b1;
      end else if (granted[column]) begin
        held_valid[column] <= 1'b0;
      end
    end
  end

  // load each input register through its own clock gate
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_held
    logic                   held_clk;
    logic [RAY_ID_BITS-1:0] ray_id;
    logic                   found;
    logic [31:0]            tri_id;
    logic [31:0]            t;
    logic [31:0]            u;
    logic [31:0]            v;

    elda_clock_gate u_held_gate (
      .clk       (clk),
      .enable    ((column_valid[column] && column_ready[column]) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      ray_id <= column_ray_id[column];
      found <= column_found[column];
      tri_id <= column_tri_id[column];
      t <= column_t[column];
      u <= column_u[column];
      v <= column_v[column];
    end

    assign held_ray_id[column] = ray_id;
    assign held_found[column] = found;
    assign held_tri_id[column] = tri_id;
    assign held_t[column] = t;
    assign held_u[column] = u;
    assign held_v[column] = v;
  end

  // pick the next waiting column after the last winner
  logic [COLUMN_BITS-1:0] last_winner;
  logic [COLUMN_BITS-1:0] winner;
  logic [COLUMN_BITS-1:0] candidate;
  logic                   winner_found;

  always_comb begin
    winner = last_winner;
    winner_found = 1'b0;
    for (int step = 1; step <= TILE_COLUMNS; step++) begin
      candidate = last_winner + COLUMN_BITS'(step);
      if (!winner_found && held_valid[candidate]) begin
        winner = candidate;
        winner_found = 1'b1;
      end
    end
  end

  assign merged_valid = winner_found;
  assign merged_ray_id = held_ray_id[winner];
  assign merged_found = held_found[winner];
  assign merged_tri_id = held_tri_id[winner];
  assign merged_t = held_t[winner];
  assign merged_u = held_u[winner];
  assign merged_v = held_v[winner];

  always_comb begin
    granted = '0;
    granted[winner] = merged_valid && merged_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= '0;
    end else if (merged_valid && merged_ready) begin
      last_winner <= winner;
    end
  end
endmodule
