// FP32 reciprocal, seed and one Newton step

module elda_rcp
  import elda_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] result
);

  localparam int SEED_BITS = 9;
  localparam int PRODUCT_BITS = 33;
  localparam int ESTIMATE_BITS = 40;
  localparam int TREE_LEVELS = 4;

  function automatic int tree_rows(int level);
    int rows;
    rows = SEED_BITS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: classify, seed lookup and significand times seed

  // split the operand
  logic        x_sign;
  logic [7:0]  x_exponent;
  logic [22:0] x_fraction;

  assign x_sign = x[31];
  assign x_exponent = x[30:23];
  assign x_fraction = x[22:0];

  // classify the operand, subnormals read as zero
  logic x_zero;
  logic x_infinite;
  logic x_nan;

  assign x_zero = x_exponent == 8'd0;
  assign x_infinite = x_exponent == 8'hff && x_fraction == 23'd0;
  assign x_nan = x_exponent == 8'hff && x_fraction != 23'd0;

  // The estimate has its leading one at bit 40 for every significand, so the
  // result exponent is 253 - e, which flushes to zero from e = 253.
  logic [7:0] result_exponent;
  logic       flush;

  assign result_exponent = 8'd253 - x_exponent;
  assign flush = x_exponent >= 8'd253;

  // look up the seed
  logic [SEED_BITS-1:0] seed;

  elda_rcp_table seed_table (
    .index(x_fraction[22:15]),
    .seed (seed)
  );

  // form partial products of significand and seed
  logic [23:0]             significand;
  logic [PRODUCT_BITS-1:0] seed_product [SEED_BITS];

  assign significand = {1'b1, x_fraction};

  for (genvar row = 0; row < SEED_BITS; row++) begin : seed_partial
    assign seed_product[row] = {9'd0, significand & {24{seed[row]}}} << row;
  end

  // reduce to two carry-save rows
  for (genvar level = 0; level < TREE_LEVELS; level++) begin : seed_reduction
    localparam int INPUTS = tree_rows(level);
    localparam int GROUPS = INPUTS / 3;

    logic [PRODUCT_BITS-1:0] source [INPUTS];
    logic [PRODUCT_BITS-1:0] row [tree_rows(level + 1)];

    if (level == 0) begin : first
      assign source = seed_product;
    end else begin : next
      assign source = seed_reduction[level - 1].row;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [PRODUCT_BITS-1:0] p;
      logic [PRODUCT_BITS-1:0] q;
      logic [PRODUCT_BITS-1:0] r;

      assign p = source[3 * group];
      assign q = source[3 * group + 1];
      assign r = source[3 * group + 2];
      assign row[2 * group] = p ^ q ^ r;
      assign row[2 * group + 1] = ((p & q) | (p & r) | (q & r)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : pass
      assign row[rest - GROUPS] = source[rest];
    end
  end

  // register stage 1
  logic [PRODUCT_BITS-1:0] stage1_sum_row;
  logic [PRODUCT_BITS-1:0] stage1_carry_row;
  logic [SEED_BITS-1:0]    stage1_seed;
  logic                    stage1_sign;
  logic [7:0]              stage1_exponent;
  logic                    stage1_nan;
  logic                    stage1_infinite;
  logic                    stage1_zero;

  always_ff @(posedge clk) begin
    stage1_sum_row <= seed_reduction[TREE_LEVELS - 1].row[0];
    stage1_carry_row <= seed_reduction[TREE_LEVELS - 1].row[1];
    stage1_seed <= seed;
    stage1_sign <= x_sign;
    stage1_exponent <= result_exponent;
    stage1_nan <= x_nan;
    stage1_infinite <= x_zero;
    stage1_zero <= x_infinite | (flush & !x_zero);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: error term 2^33 - P

  // The product lies within 2^32 +- 2^24, so the error term fits 33 bits and
  // equals -P modulo 2^33, which is the sum of both inverted rows plus two.
  logic [PRODUCT_BITS-1:0] error;

  assign error = ~stage1_sum_row + ~stage1_carry_row + PRODUCT_BITS'(2);

  // register stage 2
  logic [PRODUCT_BITS-1:0] stage2_error;
  logic [SEED_BITS-1:0]    stage2_seed;
  logic                    stage2_sign;
  logic [7:0]              stage2_exponent;
  logic                    stage2_nan;
  logic                    stage2_infinite;
  logic                    stage2_zero;

  always_ff @(posedge clk) begin
    stage2_error <= error;
    stage2_seed <= stage1_seed;
    stage2_sign <= stage1_sign;
    stage2_exponent <= stage1_exponent;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_zero <= stage1_zero;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: estimate Y = T * E in carry-save form. Bit 40 of Y is always set,
  // so the rows are formed modulo 2^40.

  // form partial products of error and seed
  logic [ESTIMATE_BITS-1:0] error_product [SEED_BITS];

  for (genvar row = 0; row < SEED_BITS; row++) begin : error_partial
    assign error_product[row] = {7'd0, stage2_error & {PRODUCT_BITS{stage2_seed[row]}}} << row;
  end

  // reduce to two rows
  for (genvar level = 0; level < TREE_LEVELS; level++) begin : error_reduction
    localparam int INPUTS = tree_rows(level);
    localparam int GROUPS = INPUTS / 3;

    logic [ESTIMATE_BITS-1:0] source [INPUTS];
    logic [ESTIMATE_BITS-1:0] row [tree_rows(level + 1)];

    if (level == 0) begin : first
      assign source = error_product;
    end else begin : next
      assign source = error_reduction[level - 1].row;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [ESTIMATE_BITS-1:0] p;
      logic [ESTIMATE_BITS-1:0] q;
      logic [ESTIMATE_BITS-1:0] r;

      assign p = source[3 * group];
      assign q = source[3 * group + 1];
      assign r = source[3 * group + 2];
      assign row[2 * group] = p ^ q ^ r;
      assign row[2 * group + 1] = ((p & q) | (p & r) | (q & r)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : pass
      assign row[rest - GROUPS] = source[rest];
    end
  end

  // add the truncated low bits for their carry only
  logic [ESTIMATE_BITS-1:0] estimate_sum;
  logic [ESTIMATE_BITS-1:0] estimate_carry;
  logic [17:0]              low_total;

  assign estimate_sum = error_reduction[TREE_LEVELS - 1].row[0];
  assign estimate_carry = error_reduction[TREE_LEVELS - 1].row[1];
  assign low_total = {1'b0, estimate_sum[16:0]} + {1'b0, estimate_carry[16:0]};

  // register stage 3
  logic [22:0] stage3_sum_row;
  logic [22:0] stage3_carry_row;
  logic        stage3_low_carry;
  logic        stage3_sign;
  logic [7:0]  stage3_exponent;
  logic        stage3_nan;
  logic        stage3_infinite;
  logic        stage3_zero;

  always_ff @(posedge clk) begin
    stage3_sum_row <= estimate_sum[39:17];
    stage3_carry_row <= estimate_carry[39:17];
    stage3_low_carry <= low_total[17];
    stage3_sign <= stage2_sign;
    stage3_exponent <= stage2_exponent;
    stage3_nan <= stage2_nan;
    stage3_infinite <= stage2_infinite;
    stage3_zero <= stage2_zero;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: add the upper bits, specials and pack

  logic [22:0] fraction;
  logic [31:0] packed_result;

  assign fraction = stage3_sum_row + stage3_carry_row + 23'(stage3_low_carry);

  // pack the result
  always_comb begin
    if (stage3_nan) begin
      packed_result = 32'h7fc0_0000;
    end else if (stage3_infinite) begin
      packed_result = {stage3_sign, 31'h7f80_0000};
    end else if (stage3_zero) begin
      packed_result = {stage3_sign, 31'd0};
    end else begin
      packed_result = {stage3_sign, stage3_exponent, fraction};
    end
  end

  // register the result
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
