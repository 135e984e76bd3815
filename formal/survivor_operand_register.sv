// Operand register against its survivor copy

module survivor_operand_register (
  input logic        clk,
  input logic        rst_n,
  input logic        load,
  input logic [31:0] d
);

  logic [31:0] q_design;
  logic [31:0] q_survivor;
  logic loaded = 1'b0;
  logic started = 1'b0;
  logic differed = 1'b0;

  elda_operand_register u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .load      (load),
    .d         (d),
    .q         (q_design)
  );

  elda_operand_register_survivor #(.SURVIVOR(1'b1)) u_survivor (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .load      (load),
    .d         (d),
    .q         (q_survivor)
  );

  // Track a load since the last reset cycle. A reset cycle with a load
  // loads both copies, so it counts as a load.
  always_ff @(posedge clk) begin
    if (load) begin
      loaded <= 1'b1;
    end else if (!rst_n) begin
      loaded <= 1'b0;
    end
    started <= 1'b1;
    differed <= differed || q_survivor != q_design;
  end

`ifdef SURVIVOR_PORTS
  // compare at every cycle, from a start of zeros in both copies
  always_comb begin
    if (!started) begin
      assume (q_design == 32'd0 && q_survivor == 32'd0);
    end
    assert (q_survivor == q_design);
  end
`else
  // compare once the register is loaded after the last reset cycle
  always_comb begin
    if (loaded) begin
      assert (q_survivor == q_design);
    end
    cover (differed && loaded);
  end
`endif

endmodule
