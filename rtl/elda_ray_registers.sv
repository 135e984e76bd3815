// Next and current ray registers

module elda_ray_registers
  import elda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   load,
  input  logic [RAY_BITS-1:0]    load_ray,
  input  logic [RAY_ID_BITS-1:0] load_ray_id,
  input  logic                   move,
  output logic [RAY_BITS-1:0]    next_ray,
  output logic [RAY_BITS-1:0]    current_ray,
  output logic [RAY_ID_BITS-1:0] current_ray_id
);

  logic next_clk;
  logic current_clk;
  logic [RAY_ID_BITS-1:0] next_ray_id;

  // gate each register on its own write
  elda_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (load || !rst_n),
    .test_mode (test_mode),
    .gated_clk (next_clk)
  );

  elda_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (move || !rst_n),
    .test_mode (test_mode),
    .gated_clk (current_clk)
  );

  // The gates are the enables: a register loads on every gated edge, which
  // in functional mode outside reset means exactly on its write.

  // next ray
  always_ff @(posedge next_clk) begin
    next_ray <= load_ray;
    next_ray_id <= load_ray_id;
  end

  // current ray, replaced by the first triangle of a leaf
  always_ff @(posedge current_clk) begin
    current_ray <= next_ray;
    current_ray_id <= next_ray_id;
  end

endmodule
