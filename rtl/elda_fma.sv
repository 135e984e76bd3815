// FP32 fused multiply-add

module elda_fma
  import elda_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  // Sum window: the product occupies bits 48:1 and an addend that is 26 binades
  // above it reaches bit 73. Bit 0 collects whatever lies below bit 1, which is
  // exact enough because rounding never looks below bit 21 in those cases.
  localparam int WINDOW_BITS = 74;
  localparam int PRODUCT_BITS = 48;
  localparam int PARTIAL_PRODUCTS = 24;
  localparam int TREE_LEVELS = 7;
  // Any shift from 74 up puts the whole addend below bit 1. Saturating at 96
  // keeps it inside the shifter, so the sticky bit still sees it.
  localparam int MAX_SHIFT = 96;

  function automatic int tree_rows(int level);
    int rows;
    rows = PARTIAL_PRODUCTS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: classify, exponents, partial products and reduction

  // split the operands
  logic       a_sign;
  logic       b_sign;
  logic       c_sign;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [7:0] c_exponent;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;
  logic [22:0] c_fraction;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign c_sign = c[31];
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign c_exponent = c[30:23];
  assign a_fraction = a[22:0];
  assign b_fraction = b[22:0];
  assign c_fraction = c[22:0];

  // classify operands, subnormals read as zero
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_infinite;
  logic b_infinite;
  logic c_infinite;
  logic a_nan;
  logic b_nan;
  logic c_nan;

  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign c_zero = c_exponent == 8'd0;
  assign a_infinite = a_exponent == 8'hff && a_fraction == 23'd0;
  assign b_infinite = b_exponent == 8'hff && b_fraction == 23'd0;
  assign c_infinite = c_exponent == 8'hff && c_fraction == 23'd0;
  assign a_nan = a_exponent == 8'hff && a_fraction != 23'd0;
  assign b_nan = b_exponent == 8'hff && b_fraction != 23'd0;
  assign c_nan = c_exponent == 8'hff && c_fraction != 23'd0;

  // detect special results
  logic product_sign;
  logic product_zero;
  logic product_infinite;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign product_sign = a_sign ^ b_sign;
  assign product_zero = a_zero | b_zero;
  assign product_infinite = a_infinite | b_infinite;
  assign special_nan = a_nan | b_nan | c_nan
                     | (product_infinite & product_zero)
                     | (product_infinite & c_infinite & (product_sign != c_sign));
  assign special_infinite = product_infinite | c_infinite;
  assign special_sign = product_infinite ? product_sign : c_sign;

  // Addend alignment. The shift places the addend against the product, and a
  // negative shift means the addend is more than 26 binades above the product.
  // The addend then stays at the top of the window and the product shrinks to
  // the sticky bit. A zero product takes the same path, so the result is c.
  logic [9:0] shift_distance;
  logic       addend_dominant;
  logic       shift_saturated;
  logic [6:0] shift;
  logic [9:0] window_exponent;
  logic [23:0] addend_significand;

  assign shift_distance = 10'(a_exponent) + 10'(b_exponent) - 10'(c_exponent) - 10'd101;
  assign addend_dominant = product_zero | (!c_zero & shift_distance[9]);
  assign shift_saturated = shift_distance[9] | shift_distance[8] | shift_distance[7]
                         | (shift_distance[6] & shift_distance[5]);

  always_comb begin
    if (addend_dominant) begin
      shift = 7'd0;
    end else if (shift_saturated) begin
      shift = 7'(MAX_SHIFT);
    end else begin
      shift = shift_distance[6:0];
    end
  end

  // take the biased exponent of window bit 73
  assign window_exponent = addend_dominant ? 10'(c_exponent) : 10'(a_exponent) + 10'(b_exponent) - 10'd101;
  assign addend_significand = c_zero ? 24'd0 : {1'b1, c_fraction};

  // Form partial products. The hidden bits are always set because a zero
  // product takes the addend path and the special flags override the rest.
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [PRODUCT_BITS-1:0] partial_product [PARTIAL_PRODUCTS];

  assign a_significand = {1'b1, a_fraction};
  assign b_significand = {1'b1, b_fraction};

  for (genvar row = 0; row < PARTIAL_PRODUCTS; row++) begin : partial
    assign partial_product[row] = {24'd0, a_significand & {24{b_significand[row]}}} << row;
  end

  // reduce to two carry-save rows
  for (genvar level = 0; level < TREE_LEVELS; level++) begin : reduction
    localparam int INPUTS = tree_rows(level);
    localparam int GROUPS = INPUTS / 3;

    logic [PRODUCT_BITS-1:0] source [INPUTS];
    logic [PRODUCT_BITS-1:0] row [tree_rows(level + 1)];

    if (level == 0) begin : first
      assign source = partial_product;
    end else begin : next
      assign source = reduction[level - 1].row;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [PRODUCT_BITS-1:0] x;
      logic [PRODUCT_BITS-1:0] y;
      logic [PRODUCT_BITS-1:0] z;

      assign x = source[3 * group];
      assign y = source[3 * group + 1];
      assign z = source[3 * group + 2];
      assign row[2 * group] = x ^ y ^ z;
      assign row[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : pass
      assign row[rest - GROUPS] = source[rest];
    end
  end

  // register stage 1
  logic [PRODUCT_BITS-1:0] stage1_sum_row;
  logic [PRODUCT_BITS-1:0] stage1_carry_row;
  logic [23:0] stage1_addend;
  logic [6:0]  stage1_shift;
  logic        stage1_addend_dominant;
  logic        stage1_product_sticky;
  logic        stage1_subtract;
  logic        stage1_product_sign;
  logic        stage1_addend_sign;
  logic        stage1_zero_sign;
  logic [9:0]  stage1_exponent;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_infinite_sign;

  always_ff @(posedge clk) begin
    stage1_sum_row <= reduction[TREE_LEVELS - 1].row[0];
    stage1_carry_row <= reduction[TREE_LEVELS - 1].row[1];
    stage1_addend <= addend_significand;
    stage1_shift <= shift;
    stage1_addend_dominant <= addend_dominant;
    stage1_product_sticky <= addend_dominant & !product_zero;
    stage1_subtract <= product_sign ^ c_sign;
    stage1_product_sign <= product_sign;
    stage1_addend_sign <= c_sign;
    stage1_zero_sign <= product_sign & c_sign;
    stage1_exponent <= window_exponent;
    stage1_nan <= special_nan;
    stage1_infinite <= special_infinite;
    stage1_infinite_sign <= special_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: align the addend and add it into the carry-save product

  // align the addend
  logic [WINDOW_BITS+23:0] shifted_addend;
  logic                    addend_sticky;
  logic [WINDOW_BITS:0]    addend_window;

  assign shifted_addend = {stage1_addend, WINDOW_BITS'(0)} >> stage1_shift;
  assign addend_sticky = |shifted_addend[24:0];
  assign addend_window = {1'b0, shifted_addend[WINDOW_BITS+23:25], addend_sticky};

  // Subtraction adds the inverted addend, so the sum comes out one short.
  // Stage 3 adds the missing one or inverts a negative sum.
  logic [WINDOW_BITS:0] product_sum;
  logic [WINDOW_BITS:0] product_carry;
  logic [WINDOW_BITS:0] addend_term;
  logic [WINDOW_BITS:0] merged_sum;
  logic [WINDOW_BITS:0] merged_carry;

  assign product_sum = stage1_addend_dominant ? {{WINDOW_BITS{1'b0}}, stage1_product_sticky}
                                              : {{(WINDOW_BITS - PRODUCT_BITS){1'b0}}, stage1_sum_row, 1'b0};
  assign product_carry = stage1_addend_dominant ? '0
                                                : {{(WINDOW_BITS - PRODUCT_BITS){1'b0}}, stage1_carry_row, 1'b0};
  assign addend_term = stage1_subtract ? ~addend_window : addend_window;

  // merge the addend into the product rows
  assign merged_sum = product_sum ^ product_carry ^ addend_term;
  assign merged_carry = ((product_sum & product_carry) | (product_sum & addend_term) | (product_carry & addend_term)) << 1;

  // Register stage 2. The sum's sign bit equals the subtract flag and no carry
  // leaves the product's span, so neither is stored.
  logic [WINDOW_BITS-1:0]  stage2_sum;
  logic [PRODUCT_BITS+1:1] stage2_carry;
  logic                    stage2_subtract;
  logic                    stage2_product_sign;
  logic                    stage2_addend_sign;
  logic                    stage2_zero_sign;
  logic [9:0]              stage2_exponent;
  logic                    stage2_nan;
  logic                    stage2_infinite;
  logic                    stage2_infinite_sign;

  always_ff @(posedge clk) begin
    stage2_sum <= merged_sum[WINDOW_BITS-1:0];
    stage2_carry <= merged_carry[PRODUCT_BITS+1:1];
    stage2_subtract <= stage1_subtract;
    stage2_product_sign <= stage1_product_sign;
    stage2_addend_sign <= stage1_addend_sign;
    stage2_zero_sign <= stage1_zero_sign;
    stage2_exponent <= stage1_exponent;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_infinite_sign <= stage1_infinite_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: carry-propagate addition and magnitude

  // Compound adder: one Sklansky prefix tree gives both the sum and the sum
  // plus one, so subtraction needs no second carry chain.
  localparam int SUM_BITS = WINDOW_BITS + 1;
  localparam int PREFIX_LEVELS = 7;

  logic [SUM_BITS-1:0] sum_row;
  logic [SUM_BITS-1:0] carry_row;

  assign sum_row = {stage2_subtract, stage2_sum};
  assign carry_row = {{(WINDOW_BITS - PRODUCT_BITS - 1){1'b0}}, stage2_carry, 1'b0};

  for (genvar level = 0; level <= PREFIX_LEVELS; level++) begin : prefix
    logic [SUM_BITS-1:0] generate_bits;
    logic [SUM_BITS-1:0] propagate_bits;

    if (level == 0) begin : bit_terms
      assign generate_bits = sum_row & carry_row;
      assign propagate_bits = sum_row ^ carry_row;
    end else begin : combine
      for (genvar position = 0; position < SUM_BITS; position++) begin : node
        localparam int SPAN = 1 << (level - 1);
        localparam int LOWER = ((position / SPAN) * SPAN) - 1;

        if ((position / SPAN) % 2 == 1) begin : merge
          assign generate_bits[position] = prefix[level - 1].generate_bits[position]
                                         | (prefix[level - 1].propagate_bits[position] & prefix[level - 1].generate_bits[LOWER]);
          assign propagate_bits[position] = prefix[level - 1].propagate_bits[position] & prefix[level - 1].propagate_bits[LOWER];
        end else begin : keep
          assign generate_bits[position] = prefix[level - 1].generate_bits[position];
          assign propagate_bits[position] = prefix[level - 1].propagate_bits[position];
        end
      end
    end
  end

  logic [SUM_BITS-1:0]    carry_in;
  logic [SUM_BITS-1:0]    carry_in_plus_one;
  logic [SUM_BITS-1:0]    total;
  logic [SUM_BITS-1:0]    total_plus_one;
  logic [WINDOW_BITS-1:0] magnitude;
  logic                   result_sign;

  assign carry_in = {prefix[PREFIX_LEVELS].generate_bits[SUM_BITS-2:0], 1'b0};
  assign carry_in_plus_one = {prefix[PREFIX_LEVELS].generate_bits[SUM_BITS-2:0] | prefix[PREFIX_LEVELS].propagate_bits[SUM_BITS-2:0], 1'b1};
  assign total = prefix[0].propagate_bits ^ carry_in;
  assign total_plus_one = prefix[0].propagate_bits ^ carry_in_plus_one;

  // select the magnitude and its sign
  always_comb begin
    if (!stage2_subtract) begin
      magnitude = total[WINDOW_BITS-1:0];
      result_sign = stage2_product_sign;
    end else if (!total[WINDOW_BITS]) begin
      magnitude = total_plus_one[WINDOW_BITS-1:0];
      result_sign = stage2_product_sign;
    end else begin
      magnitude = ~total[WINDOW_BITS-1:0];
      result_sign = stage2_addend_sign;
    end
  end

  // register stage 3
  logic [WINDOW_BITS-1:0] stage3_magnitude;
  logic                   stage3_sign;
  logic                   stage3_zero_sign;
  logic [9:0]             stage3_exponent;
  logic                   stage3_nan;
  logic                   stage3_infinite;
  logic                   stage3_infinite_sign;

  always_ff @(posedge clk) begin
    stage3_magnitude <= magnitude;
    stage3_sign <= result_sign;
    stage3_zero_sign <= stage2_zero_sign;
    stage3_exponent <= stage2_exponent;
    stage3_nan <= stage2_nan;
    stage3_infinite <= stage2_infinite;
    stage3_infinite_sign <= stage2_infinite_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: leading-zero count and normalisation

  // count leading zeros in a binary tree, node 0 is the most significant
  logic [127:0] count_input;

  assign count_input = {stage3_magnitude, 54'd0};

  for (genvar level = 0; level <= 7; level++) begin : leading
    localparam int NODES = 128 >> level;

    logic       found [NODES];
    logic [6:0] zeros [NODES];

    if (level == 0) begin : leaf
      for (genvar node = 0; node < NODES; node++) begin : bit_node
        assign found[node] = count_input[127 - node];
        assign zeros[node] = 7'd0;
      end
    end else begin : merge
      for (genvar node = 0; node < NODES; node++) begin : pair
        logic       left_found;
        logic       right_found;
        logic [6:0] left_zeros;
        logic [6:0] right_zeros;

        assign left_found = leading[level - 1].found[2 * node];
        assign right_found = leading[level - 1].found[2 * node + 1];
        assign left_zeros = leading[level - 1].zeros[2 * node];
        assign right_zeros = leading[level - 1].zeros[2 * node + 1];
        assign found[node] = left_found | right_found;
        assign zeros[node] = left_found ? left_zeros : (right_zeros | 7'(1 << (level - 1)));
      end
    end
  end

  logic [6:0]             leading_zeros;
  logic [WINDOW_BITS-1:0] normalised;
  logic [9:0]             normal_exponent;
  logic                   exponent_high;
  logic                   exponent_top;
  logic                   exponent_low;
  logic                   exponent_bottom;

  assign leading_zeros = leading[7].zeros[0];
  assign normalised = stage3_magnitude << leading_zeros;

  // check the exponent before rounding against 1..254
  assign normal_exponent = stage3_exponent - 10'(leading_zeros);
  assign exponent_high = !normal_exponent[9] && normal_exponent > 10'd254;
  assign exponent_top = normal_exponent == 10'd254;
  assign exponent_low = normal_exponent[9];
  assign exponent_bottom = normal_exponent == 10'd0;

  // register stage 4
  logic [23:0] stage4_significand;
  logic        stage4_guard;
  logic        stage4_sticky;
  logic        stage4_sign;
  logic        stage4_zero_sign;
  logic [7:0]  stage4_exponent;
  logic        stage4_exponent_high;
  logic        stage4_exponent_top;
  logic        stage4_exponent_low;
  logic        stage4_exponent_bottom;
  logic        stage4_nan;
  logic        stage4_infinite;
  logic        stage4_infinite_sign;

  always_ff @(posedge clk) begin
    stage4_significand <= normalised[WINDOW_BITS-1:WINDOW_BITS-24];
    stage4_guard <= normalised[WINDOW_BITS-25];
    stage4_sticky <= |normalised[WINDOW_BITS-26:0];
    stage4_sign <= stage3_sign;
    stage4_zero_sign <= stage3_zero_sign;
    stage4_exponent <= normal_exponent[7:0];
    stage4_exponent_high <= exponent_high;
    stage4_exponent_top <= exponent_top;
    stage4_exponent_low <= exponent_low;
    stage4_exponent_bottom <= exponent_bottom;
    stage4_nan <= stage3_nan;
    stage4_infinite <= stage3_infinite;
    stage4_infinite_sign <= stage3_infinite_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: round to nearest even, range and specials

  logic        round_up;
  logic [24:0] rounded;
  logic        carry_out;
  logic [7:0]  final_exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  // round to nearest even
  assign round_up = stage4_guard & (stage4_sticky | stage4_significand[0]);
  assign rounded = {1'b0, stage4_significand} + 25'(round_up);
  assign carry_out = rounded[24];
  assign final_exponent = stage4_exponent + 8'(carry_out);
  assign overflow = stage4_exponent_high | (stage4_exponent_top & carry_out);
  assign underflow = stage4_exponent_low | (stage4_exponent_bottom & !carry_out);

  // pack the result
  always_comb begin
    if (stage4_nan) begin
      packed_result = 32'h7fc0_0000;
    end else if (stage4_infinite) begin
      packed_result = {stage4_infinite_sign, 31'h7f80_0000};
    end else if (!stage4_significand[23]) begin
      // a normalised significand lacks its leading one only for an exact zero sum
      packed_result = {stage4_zero_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {stage4_sign, 31'h7f80_0000};
    end else if (underflow) begin
      packed_result = {stage4_sign, 31'd0};
    end else begin
      packed_result = {stage4_sign, final_exponent, rounded[22:0]};
    end
  end

  // register the result
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
