// Result chain hop

module elda_result_hop
  import elda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [3:0]             tile_index,

  // from the north neighbour
  input  logic                   result_in_valid,
  output logic                   result_in_ready,
  input  logic [3:0]             result_in_tile,
  input  logic [RAY_ID_BITS-1:0] result_in_ray_id,
  input  logic                   result_in_found,
  input  logic [31:0]            result_in_tri_id,
  input  logic [31:0]            result_in_t,
  input  logic [31:0]            result_in_u,
  input  logic [31:0]            result_in_v,

  // from the own result queue
  input  logic                   own_valid,
  output logic                   own_pop,
  input  logic [RAY_ID_BITS-1:0] own_ray_id,
  input  logic                   own_found,
  input  logic [31:0]            own_tri_id,
  input  logic [31:0]            own_t,
  input  logic [31:0]            own_u,
  input  logic [31:0]            own_v,

  // to the south
  output logic                   result_out_valid,
  input  logic                   result_out_ready,
  output logic [3:0]             result_out_tile,
  output logic [RAY_ID_BITS-1:0] result_out_ray_id,
  output logic                   result_out_found,
  output logic [31:0]            result_out_tri_id,
  output logic [31:0]            result_out_t,
  output logic [31:0]            result_out_u,
  output logic [31:0]            result_out_v
);

  localparam int RESULT_BITS = 4 + RAY_ID_BITS + 1 + 4 * 32;

  logic [RESULT_BITS-1:0] north_data;
  logic [RESULT_BITS-1:0] own_data;
  logic [RESULT_BITS-1:0] skid_data;
  logic [RESULT_BITS-1:0] out_data;
  logic skid_valid;
  logic prefer_own;
  logic in_fire;
  logic north_waiting;
  logic advance;
  logic take_north;
  logic take_own;
  logic skid_load;
  logic skid_next_valid;
  logic out_clk;
  logic skid_clk;

  assign north_data = {result_in_tile, result_in_ray_id, result_in_found, result_in_tri_id,
                       result_in_t, result_in_u, result_in_v};
  assign own_data = {tile_index, own_ray_id, own_found, own_tri_id, own_t, own_u, own_v};

  // A north result waits in the skid register or on the input itself; the
  // ready is registered, so the skid register always has room for a beat
  // that the output register cannot take.
  assign in_fire = result_in_valid && result_in_ready;
  assign north_waiting = skid_valid || in_fire;
  assign advance = !result_out_valid || result_out_ready;

  // alternate when both sides wait
  assign take_north = advance && north_waiting && (!own_valid || !prefer_own);
  assign take_own = advance && own_valid && (!north_waiting || prefer_own);
  assign own_pop = take_own;

  assign skid_load = in_fire && !take_north;
  assign skid_next_valid = skid_load || (skid_valid && !take_north);

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_out_valid <= 1'b0;
      skid_valid <= 1'b0;
      result_in_ready <= 1'b0;
      prefer_own <= 1'b0;
    end else begin
      if (advance) begin
        result_out_valid <= take_north || take_own;
      end
      skid_valid <= skid_next_valid;
      result_in_ready <= !skid_next_valid;
      if (take_north) begin
        prefer_own <= 1'b1;
      end else if (take_own) begin
        prefer_own <= 1'b0;
      end
    end
  end

  // output register
  elda_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (take_north || take_own || !rst_n),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (take_own) begin
      out_data <= own_data;
    end else if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= north_data;
    end
  end

  // skid register
  elda_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load || !rst_n),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= north_data;
  end

  assign {result_out_tile, result_out_ray_id, result_out_found, result_out_tri_id,
          result_out_t, result_out_u, result_out_v} = out_data;

endmodule
