// Broadcast column registers

module elda_bcast_column
  import elda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // reset of the column's four tiles, one cycle after rst_n
  output logic                   tile_rst_n,

  // beat for the launch register
  input  logic                   load,
  input  logic                   beat_kind,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic [3:0]             beat_tile,
  input  logic [TRI_BITS-1:0]    beat_data,

  // rows 0 and 1
  output logic                   near_valid,
  output logic                   near_kind,
  output logic                   near_first,
  output logic                   near_last,
  output logic [3:0]             near_tile,
  output logic [TRI_BITS-1:0]    near_data,

  // rows 2 and 3
  output logic                   far_valid,
  output logic                   far_kind,
  output logic                   far_first,
  output logic                   far_last,
  output logic [3:0]             far_tile,
  output logic [TRI_BITS-1:0]    far_data
);

  logic launch_clk;
  logic repeat_clk;

  // Reset register of the column's tiles. Synthesis would merge the four
  // columns' copies of this register, and of the valid registers below, into
  // one, which then drives the whole array; keep gives each column its own.
  (* keep *)
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // launch register at the foot of the column
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      near_valid <= 1'b0;
    else
      near_valid <= load;
  end

  elda_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    near_kind <= beat_kind;
    near_first <= beat_first;
    near_last <= beat_last;
    near_tile <= beat_tile;
    near_data <= beat_data;
  end

  // repeater register between rows 1 and 2
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      far_valid <= 1'b0;
    else
      far_valid <= near_valid;
  end

  elda_clock_gate u_repeat_gate (
    .clk       (clk),
    .enable    (near_valid),
    .test_mode (test_mode),
    .gated_clk (repeat_clk)
  );

  always_ff @(posedge repeat_clk) begin
    far_kind <= near_kind;
    far_first <= near_first;
    far_last <= near_last;
    far_tile <= near_tile;
    far_data <= near_data;
  end

endmodule
