// Tile test datapath

module elda_test_datapath
  import elda_pkg::*;
  import elda_tile_schedule::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   triangle_beat,
  input  logic                   start,
  input  logic                   first,
  input  logic                   last,
  input  logic [TRI_BITS-1:0]    triangle,
  input  logic [RAY_BITS-1:0]    next_ray,
  input  logic [RAY_BITS-1:0]    current_ray,
  input  logic [RAY_ID_BITS-1:0] current_ray_id,
  output logic                   compare_valid,
  output logic                   compare_first,
  output logic                   compare_last,
  output logic [RAY_ID_BITS-1:0] compare_ray_id,
  output logic                   compare_in_range,
  output logic [31:0]            compare_t,
  output logic [31:0]            compare_u,
  output logic [31:0]            compare_v,
  output logic [31:0]            compare_s,
  output logic [31:0]            compare_tmax,
  output logic [31:0]            compare_triangle_id
);

  // Bit k of test_valid is set while the test that started k cycles ago is in
  // flight. Tests start whole intervals apart, so for every unit at most one
  // op select is set in any cycle.
  logic [COMPARE_TIME:1] test_valid;
  logic datapath_clk;
  logic [31:0] source_value [SOURCES];
  logic [31:0] fma_result [3];
  logic [31:0] rcp_result;
  logic [31:0] hold_value [MAX_HOLDS];
  logic busy;

  // test pipeline flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= '0;
    end else begin
      test_valid <= {test_valid[COMPARE_TIME-1:1], start};
    end
  end

  assign busy = |test_valid;

  // Gate the arithmetic units once no test is in flight
  elda_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (start || busy || !rst_n),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // operand sources
  assign source_value[SOURCE_NEGATIVE_ZERO] = 32'h8000_0000;
  assign source_value[SOURCE_ONE] = 32'h3F80_0000;
  for (genvar entry = 0; entry < 12; entry++) begin : matrix_source
    assign source_value[SOURCE_MATRIX + entry] = triangle[32 * entry +: 32];
  end
  assign source_value[SOURCE_TRIANGLE_ID] = triangle[TRI_BITS-1 -: 32];
  for (genvar field = 0; field < 8; field++) begin : ray_source
    assign source_value[SOURCE_RAY + field] = current_ray[32 * field +: 32];
  end
  for (genvar unit = 0; unit < 3; unit++) begin : fma_source
    assign source_value[SOURCE_FMA + unit] = fma_result[unit];
  end
  assign source_value[SOURCE_RCP] = rcp_result;
  for (genvar hold = 0; hold < MAX_HOLDS; hold++) begin : hold_source
    assign source_value[SOURCE_HOLD + hold] = hold_value[hold];
  end

  // Multiply-add units behind their operand multiplexers and registers. The
  // register keeps the multiplexer out of the unit's first stage. The
  // cycle-0 ops select on any triangle, which keeps the leaf decode off this
  // path; in a tile that is not in the leaf nothing ever reads their result.
  for (genvar unit = 0; unit < FMA_UNITS; unit++) begin : fma
    logic [31:0] operand_select [3];
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;

    for (genvar port = 0; port < 3; port++) begin : operand_port
      logic [31:0] term [TEST_OPS];
      logic [31:0] next_term [TEST_OPS];

      for (genvar op = 0; op < TEST_OPS; op++) begin : slot
        localparam int TIME = op_field(op, FIELD_TIME);
        localparam int SOURCE = op_field(op, FIELD_A + port);
        localparam logic [31:0] FLIP = {op_field(op, FIELD_NEGATE) == port + 1, 31'd0};
        localparam bit RAY_READ = SOURCE >= SOURCE_RAY && SOURCE < SOURCE_FMA;

        if (op_field(op, FIELD_UNIT) != unit) begin : other_unit
          assign term[op] = '0;
          assign next_term[op] = '0;
        end else if (TIME == 0 && RAY_READ) begin : first_cycle_ray
          // The current ray changes at the end of a leaf's first cycle, so
          // a first test reads the next ray register then.
          assign term[op] = (triangle_beat && !first) ? source_value[SOURCE] ^ FLIP : '0;
          assign next_term[op] = (triangle_beat && first) ? next_ray[32 * (SOURCE - SOURCE_RAY) +: 32] ^ FLIP : '0;
        end else if (TIME == 0) begin : first_cycle
          assign term[op] = triangle_beat ? source_value[SOURCE] ^ FLIP : '0;
          assign next_term[op] = '0;
        end else begin : later_cycle
          assign term[op] = test_valid[TIME] ? source_value[SOURCE] ^ FLIP : '0;
          assign next_term[op] = '0;
        end
      end

      // merge the one-hot terms
      always_comb begin
        operand_select[port] = '0;
        for (int op = 0; op < TEST_OPS; op++) begin
          operand_select[port] = operand_select[port] | term[op] | next_term[op];
        end
      end
    end

    always_ff @(posedge datapath_clk) begin
      operand_a <= operand_select[0];
      operand_b <= operand_select[1];
      operand_c <= operand_select[2];
    end

    elda_fma u_fma (
      .clk    (datapath_clk),
      .a      (operand_a),
      .b      (operand_b),
      .c      (operand_c),
      .result (fma_result[unit])
    );
  end

  for (genvar unit = FMA_UNITS; unit < 3; unit++) begin : no_fma
    assign fma_result[unit] = '0;
  end

  // reciprocal
  elda_rcp u_rcp (
    .clk    (datapath_clk),
    .x      (source_value[RCP_SOURCE]),
    .result (rcp_result)
  );

  // Hold registers keep an operand beyond its first place; each loads on
  // its own gated edge at a fixed cycle of the test.
  for (genvar hold = 0; hold < HOLD_COUNT; hold++) begin : operand_hold
    localparam int TIME = hold_field(hold, FIELD_HOLD_TIME);
    localparam int SOURCE = hold_field(hold, FIELD_HOLD_SOURCE);
    logic load;

    if (TIME == 0) begin : at_start
      assign load = start;
    end else begin : in_flight
      assign load = test_valid[TIME];
    end

    elda_operand_register u_register (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (load),
      .d         (source_value[SOURCE]),
      .q         (hold_value[hold])
    );
  end

  for (genvar hold = HOLD_COUNT; hold < MAX_HOLDS; hold++) begin : no_hold
    assign hold_value[hold] = '0;
  end

  // range check on t
  logic tmin_less;
  logic tmax_less;
  logic in_range;
  logic [RANGE_STAGES-1:0] range_stage;

  elda_float_compare u_tmin_compare (
    .a     (source_value[compare_source(READ_RANGE_TMIN)]),
    .b     (source_value[compare_source(READ_RANGE_T)]),
    .less  (tmin_less),
    .equal ()
  );

  elda_float_compare u_tmax_compare (
    .a     (source_value[compare_source(READ_RANGE_T)]),
    .b     (source_value[compare_source(READ_RANGE_TMAX)]),
    .less  (tmax_less),
    .equal ()
  );

  assign in_range = tmin_less && tmax_less;

  for (genvar stage = 0; stage < RANGE_STAGES; stage++) begin : range_pipe
    if (stage == 0) begin : from_check
      always_ff @(posedge clk) begin
        if (test_valid[RANGE_TIME]) begin
          range_stage[stage] <= in_range;
        end
      end
    end else begin : from_stage
      always_ff @(posedge clk) begin
        if (test_valid[RANGE_TIME + stage * TEST_INTERVAL]) begin
          range_stage[stage] <= range_stage[stage-1];
        end
      end
    end
  end

  // flags from the input register
  logic [FLAG_STAGES-1:0] first_stage;
  logic [FLAG_STAGES-1:0] last_stage;

  for (genvar stage = 0; stage < FLAG_STAGES; stage++) begin : flag_pipe
    if (stage == 0) begin : at_start
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_stage[stage] <= 1'b0;
          last_stage[stage] <= 1'b0;
        end else if (start) begin
          first_stage[stage] <= first;
          last_stage[stage] <= last;
        end
      end
    end else begin : in_flight
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_stage[stage] <= 1'b0;
          last_stage[stage] <= 1'b0;
        end else if (test_valid[stage * TEST_INTERVAL]) begin
          first_stage[stage] <= first_stage[stage-1];
          last_stage[stage] <= last_stage[stage-1];
        end
      end
    end
  end

  // ray ID from the current ray register
  logic [RAY_ID_BITS-1:0] ray_id_stage [RAY_ID_STAGES];

  for (genvar stage = 0; stage < RAY_ID_STAGES; stage++) begin : ray_id_pipe
    logic ray_id_clk;
    logic [RAY_ID_BITS-1:0] value;

    elda_clock_gate u_gate (
      .clk       (clk),
      .enable    (test_valid[(stage + 1) * TEST_INTERVAL] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (ray_id_clk)
    );

    if (stage == 0) begin : from_ray
      always_ff @(posedge ray_id_clk) begin
        value <= current_ray_id;
      end
    end else begin : from_stage
      always_ff @(posedge ray_id_clk) begin
        value <= ray_id_stage[stage-1];
      end
    end

    assign ray_id_stage[stage] = value;
  end

  // compare stage reads
  assign compare_valid = test_valid[COMPARE_TIME];
  assign compare_first = first_stage[FLAG_STAGES-1];
  assign compare_last = last_stage[FLAG_STAGES-1];
  assign compare_ray_id = ray_id_stage[RAY_ID_STAGES-1];
  assign compare_in_range = range_stage[RANGE_STAGES-1];
  assign compare_t = source_value[compare_source(READ_COMPARE_T)];
  assign compare_u = source_value[compare_source(READ_COMPARE_U)];
  assign compare_v = source_value[compare_source(READ_COMPARE_V)];
  assign compare_s = source_value[compare_source(READ_COMPARE_S)];
  assign compare_tmax = source_value[compare_source(READ_COMPARE_TMAX)];
  assign compare_triangle_id = source_value[compare_source(READ_COMPARE_ID)];

endmodule
