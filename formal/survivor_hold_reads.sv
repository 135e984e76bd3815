// Hold register reads against their loads

// Outside reset, every read of a hold register must come after a load of
// it since the last reset cycle. The reads are found in the schedule
// tables: multiply-add operands, loads of other hold registers, the
// reciprocal input, the range check and the compare stage.
module survivor_hold_reads
  import elda_pkg::*;
  import elda_tile_schedule::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  triangle_beat,
  input logic                  start,
  input logic [COMPARE_TIME:1] test_valid
);

  function automatic logic [COMPARE_TIME:0] read_times(int hold);
    logic [COMPARE_TIME:0] times;
    times = '0;
    for (int op = 0; op < TEST_OPS; op++) begin
      for (int port = 0; port < 3; port++) begin
        if (op_field(op, FIELD_A + port) == SOURCE_HOLD + hold) begin
          times[op_field(op, FIELD_TIME)] = 1'b1;
        end
      end
    end
    for (int other = 0; other < HOLD_COUNT; other++) begin
      if (hold_field(other, FIELD_HOLD_SOURCE) == SOURCE_HOLD + hold) begin
        times[hold_field(other, FIELD_HOLD_TIME)] = 1'b1;
      end
    end
    if (RCP_SOURCE == SOURCE_HOLD + hold) begin
      times[RCP_TIME] = 1'b1;
    end
    for (int read = READ_RANGE_T; read <= READ_RANGE_TMAX; read++) begin
      if (compare_source(read) == SOURCE_HOLD + hold) begin
        times[RANGE_TIME] = 1'b1;
      end
    end
    for (int read = READ_COMPARE_T; read <= READ_COMPARE_ID; read++) begin
      if (compare_source(read) == SOURCE_HOLD + hold) begin
        times[COMPARE_TIME] = 1'b1;
      end
    end
    return times;
  endfunction

  // cycle flags of the test, with cycle 0 at the triangle beat
  logic [COMPARE_TIME:0] cycle_flag;
  logic reset_seen = 1'b0;

  assign cycle_flag = {test_valid, triangle_beat};

  // judge from the first reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar hold = 0; hold < HOLD_COUNT; hold++) begin : check
    localparam int LOAD_TIME = hold_field(hold, FIELD_HOLD_TIME);
    localparam logic [COMPARE_TIME:0] READS = read_times(hold);

    if (READS == '0) begin : unread
      $error("hold register %0d has no read in the schedule tables", hold);
    end

    logic load;
    logic loaded = 1'b0;

    assign load = LOAD_TIME == 0 ? start : test_valid[LOAD_TIME];

    always_ff @(posedge clk) begin
      if (load) begin
        loaded <= 1'b1;
      end else if (!rst_n) begin
        loaded <= 1'b0;
      end
    end

    always_comb begin
      if (reset_seen && rst_n && (cycle_flag & READS) != '0) begin
        assert (loaded);
      end
      cover (reset_seen && rst_n && (cycle_flag & READS) != '0);
    end
  end

endmodule

// Datapath with its outputs left open, so that only the logic behind the
// checks stays in the model
module survivor_datapath_reads
  import elda_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   test_mode,
  input logic                   triangle_beat,
  input logic                   start,
  input logic                   first,
  input logic                   last,
  input logic [TRI_BITS-1:0]    triangle,
  input logic [RAY_BITS-1:0]    next_ray,
  input logic [RAY_BITS-1:0]    current_ray,
  input logic [RAY_ID_BITS-1:0] current_ray_id
);

  elda_test_datapath u_datapath (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .triangle_beat       (triangle_beat),
    .start               (start),
    .first               (first),
    .last                (last),
    .triangle            (triangle),
    .next_ray            (next_ray),
    .current_ray         (current_ray),
    .current_ray_id      (current_ray_id),
    .compare_valid       (),
    .compare_first       (),
    .compare_last        (),
    .compare_ray_id      (),
    .compare_in_range    (),
    .compare_t           (),
    .compare_u           (),
    .compare_v           (),
    .compare_s           (),
    .compare_tmax        (),
    .compare_triangle_id ()
  );

endmodule

bind elda_test_datapath survivor_hold_reads u_hold_reads (
  .clk           (clk),
  .rst_n         (rst_n),
  .triangle_beat (triangle_beat),
  .start         (start),
  .test_valid    (test_valid)
);
