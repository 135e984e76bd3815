// Gated 32-bit operand register

module elda_operand_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [31:0] d,
  output logic [31:0] q
);

  logic register_clk;

  // The gate is the load enable; it also opens in reset like every gate
  elda_clock_gate u_gate (
    .clk       (clk),
    .enable    (load || !rst_n),
    .test_mode (test_mode),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    q <= d;
  end

endmodule
