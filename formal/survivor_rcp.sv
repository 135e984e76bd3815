// Reciprocal against its survivor copy

module survivor_rcp
  import elda_pkg::*;
(
  input logic        clk,
  input logic [31:0] x
);

  logic [31:0] result_design;
  logic [31:0] result_survivor;
  logic [RCP_LATENCY:1] nan_in_flight = '0;
  logic [RCP_LATENCY:1] filled = '0;

  elda_rcp u_design (
    .clk    (clk),
    .x      (x),
    .result (result_design)
  );

  elda_rcp_survivor #(.SURVIVOR(1'b1)) u_survivor (
    .clk    (clk),
    .x      (x),
    .result (result_survivor)
  );

  // follow each operand through the pipeline
  always_ff @(posedge clk) begin
    nan_in_flight <= {nan_in_flight[RCP_LATENCY-1:1], x[30:23] == 8'hff && x[22:0] != 23'd0};
    filled <= {filled[RCP_LATENCY-1:1], 1'b1};
  end

  // Compare every result once the pipeline has filled. With SURVIVOR_NAN
  // results of a NaN operand are compared too.
  always_comb begin
`ifdef SURVIVOR_NAN
    if (filled[RCP_LATENCY]) begin
`else
    if (filled[RCP_LATENCY] && !nan_in_flight[RCP_LATENCY]) begin
`endif
      assert (result_survivor == result_design);
    end
  end

endmodule
