// APB event counter properties

module elda_apb_counter_check #(
  parameter int DELTA_BITS = 1
) (
  input logic                  clk,
  input logic                  core_reset_n,
  input logic [DELTA_BITS-1:0] count,
  input logic [DELTA_BITS-1:0] delta,
  input logic [31:0]           low,
  input logic [31:0]           high,
  input logic                  carry,
  input logic                  capture,
  input logic [63:0]           held
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // 64-bit reference count
  logic [63:0] expected;
  logic [63:0] in_flight;
  logic [32:0] low_sum;

  assign in_flight = {high, low} + {31'd0, carry, 32'd0};
  assign low_sum = {1'b0, low} + {{(33 - DELTA_BITS){1'b0}}, delta};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      expected <= '0;
    end else begin
      expected <= expected + {{(64 - DELTA_BITS){1'b0}}, delta};
    end
  end

  // Start from any counter value, with a carry possibly on its way, so that
  // a wrap of the low word is a few cycles from the initial state.
  always_comb begin
    if (!started) begin
      count_start: assume (expected == in_flight);
    end
  end

  // count, with the carry still on its way
  always_comb begin
    count_sum: assert (expected == in_flight);
  end

  // whole 64-bit value once no carry is pending
  always_comb begin
    if (!carry) begin
      count_whole: assert ({high, low} == expected);
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (started) begin
      delta_register: assert (delta == $past(count));
    end
  end

  // clear by the core reset
  always_ff @(posedge clk) begin
    if (started && !$past(core_reset_n)) begin
      reset_low: assert (low == 32'd0);
      reset_high: assert (high == 32'd0);
      reset_carry: assert (carry == 1'b0);
    end
  end

  // carry out of the low word, and into the high word one cycle later
  always_ff @(posedge clk) begin
    if (started && $past(core_reset_n)) begin
      low_step: assert ({carry, low} == $past(low_sum));
      high_step: assert (high == $past(high) + {31'd0, $past(carry)});
    end
  end

  // snapshot capture only with no carry pending
  always_comb begin
    if (capture) begin
      capture_whole: assert (!carry);
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      if ($past(capture)) begin
        held_load: assert (held == $past(expected));
      end else begin
        held_keep: assert (held == $past(held));
      end
    end
  end

  // reach a wrap of each word, and a capture just after a carry
  always_ff @(posedge clk) begin
    if (started && core_reset_n && $past(core_reset_n)) begin
      low_wrap: cover ($past(carry));
      high_wrap: cover ($past(carry) && $past(high) == 32'hFFFF_FFFF);
      capture_after_carry: cover ($past(carry) && capture);
    end
  end

endmodule

bind elda_apb_regs elda_apb_counter_check #(.DELTA_BITS(5)) tests_check (
  .clk          (clk),
  .core_reset_n (core_reset_n),
  .count        (count_tests),
  .delta        (tests_delta),
  .low          (tests_low),
  .high         (tests_high),
  .carry        (tests_carry),
  .capture      (capture),
  .held         (tests_held)
);

bind elda_apb_regs elda_apb_counter_check #(.DELTA_BITS(1)) hits_check (
  .clk          (clk),
  .core_reset_n (core_reset_n),
  .count        (count_hit),
  .delta        (hit_delta),
  .low          (hits_low),
  .high         (hits_high),
  .carry        (hits_carry),
  .capture      (capture),
  .held         (hits_held)
);

bind elda_apb_regs elda_apb_counter_check #(.DELTA_BITS(1)) leaves_check (
  .clk          (clk),
  .core_reset_n (core_reset_n),
  .count        (count_leaf),
  .delta        (leaf_delta),
  .low          (leaves_low),
  .high         (leaves_high),
  .carry        (leaves_carry),
  .capture      (capture),
  .held         (leaves_held)
);
