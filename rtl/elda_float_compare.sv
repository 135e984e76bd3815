// Binary32 compare with subnormal flush

module elda_float_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        less,
  output logic        equal
);

  logic a_nan;
  logic b_nan;
  logic a_zero;
  logic b_zero;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic magnitude_less;
  logic magnitude_equal;
  logic ordered;
  logic both_zero;

  // classify, reading subnormals as zero
  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign ordered = !a_nan && !b_nan;
  assign both_zero = a_zero && b_zero;

  // order by sign, then by magnitude
  assign magnitude_less = a_magnitude < b_magnitude;
  assign magnitude_equal = a_magnitude == b_magnitude;

  always_comb begin
    if (!ordered || both_zero) begin
      less = 1'b0;
    end else if (a[31] != b[31]) begin
      less = a[31];
    end else if (a[31]) begin
      less = !magnitude_less && !magnitude_equal;
    end else begin
      less = magnitude_less;
    end
  end

  assign equal = ordered && (both_zero || (a[31] == b[31] && magnitude_equal));

endmodule
