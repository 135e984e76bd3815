// Nearest-hit compare and update

module elda_hit_record
  import elda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   compare_valid,
  input  logic                   compare_first,
  input  logic                   compare_last,
  input  logic [RAY_ID_BITS-1:0] compare_ray_id,
  input  logic                   compare_in_range,
  input  logic [31:0]            compare_t,
  input  logic [31:0]            compare_u,
  input  logic [31:0]            compare_v,
  input  logic [31:0]            compare_s,
  input  logic [31:0]            compare_tmax,
  input  logic [31:0]            compare_triangle_id,
  output logic                   push,
  output logic [RAY_ID_BITS-1:0] record_ray_id,
  output logic                   record_found,
  output logic [31:0]            record_triangle_id,
  output logic [31:0]            record_t,
  output logic [31:0]            record_u,
  output logic [31:0]            record_v
);

  logic u_less;
  logic u_equal;
  logic v_less;
  logic v_equal;
  logic s_less;
  logic s_equal;
  logic t_less;
  logic t_equal;
  logic candidate;
  logic nearer;
  logic replace;
  logic record_clk;

  // u >= 0, v >= 0 and s <= 1, comparisons with NaN false
  elda_float_compare u_u_compare (
    .a     (32'h0000_0000),
    .b     (compare_u),
    .less  (u_less),
    .equal (u_equal)
  );

  elda_float_compare u_v_compare (
    .a     (32'h0000_0000),
    .b     (compare_v),
    .less  (v_less),
    .equal (v_equal)
  );

  elda_float_compare u_s_compare (
    .a     (compare_s),
    .b     (32'h3F80_0000),
    .less  (s_less),
    .equal (s_equal)
  );

  // t against the record, lower triangle ID on a tie
  elda_float_compare u_t_compare (
    .a     (compare_t),
    .b     (record_t),
    .less  (t_less),
    .equal (t_equal)
  );

  assign candidate = compare_in_range && (u_less || u_equal) && (v_less || v_equal) && (s_less || s_equal);
  assign nearer = t_less || (t_equal && compare_triangle_id < record_triangle_id);
  // Without a hit the record holds tmax, which every candidate's t is below,
  // so a record that is not found needs no term of its own.
  assign replace = candidate && (compare_first || nearer);

  // A first test starts from (not found, tmax), so the record of the
  // previous leaf is never read for it.
  elda_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (compare_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_ray_id <= compare_ray_id;
    if (replace) begin
      record_triangle_id <= compare_triangle_id;
      record_t <= compare_t;
      record_u <= compare_u;
      record_v <= compare_v;
    end else if (compare_first) begin
      record_triangle_id <= '0;
      record_t <= compare_tmax;
      record_u <= '0;
      record_v <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_found <= 1'b0;
      push <= 1'b0;
    end else begin
      if (compare_valid) begin
        record_found <= replace || (record_found && !compare_first);
      end
      push <= compare_valid && compare_last;
    end
  end

endmodule
